Run 12: layout change of the clip-handling revision
===================================================

The clip-handling revision is laid out as a change on the routed base database (``make eco-layout``). It was first made on the base of run 08, where it added 224 cells and rerouted 360 nets. The figures below are those of the final revision, made on the routed database of run 17. The change script ran with the two fixes described under Changes for the base of run 17. They were committed after the run, in 074636d, so the summary of the revision's layout checks names f156467, the commit of the checkout at the time.

The patched copy was synthesized with the base's script, and the change script found the 17 registers that the base lacks, the 16 clip flags of ``u_capture`` and ``u_estimate.write_clipped``. Their fan-in cones gave 180 gates to copy, with the synthesis buffers left to repair. The gate on the estimate memory's write pin became two gates at the wrapper's ``write_q`` and ``read_q`` registers, because the wrapper registers ``select & write`` and ``select & ~write`` there.

=========================================  =====
instances                                  count
=========================================  =====
new flip-flops (``sg13g2_sdfrbpq_1``)      17
gates copied from the patched netlist      180
gates at the pin registers                 2
buffers and inverters added by repair      48
added                                      247
moved or removed base cells                0
=========================================  =====

The change report gives these counts (``added cells 247``, ``moved cells 0``, ``removed cells 0``), which is within the bound of 300 on the eco_instances goal. Fill is counted apart. 294 fill cells were taken out where the new cells went, and 56 were placed in the gaps that they left. The change report does not count resized base cells. Repair could reach only the new cells and the nets named below, and the frozen check of the revision's sign-off (run 18) compares every cell with the base.

Changes for the base of run 17
------------------------------

The change script that made the first revision failed twice on the database of run 17.

Hold repair resized a new cell, and the database returned the resized cell as a new object. The script still held the old object in its list of new cells when it legalized them a second time, and it stopped there. The list is now built again after repair from every instance whose name the base lacks.

The second failure came from the clock leaves. The route and routed clock stages of run 17 hang lead cells on some of the nets that the spare-leaf report recorded at clock tree synthesis, and such a net is then part of the tree, not a leaf. A leaf now takes new flops only when every load on it is a register and none is a clock gate. Leaves 4 and 5 of ``clk_core``, which drive the clock gates of the two capture ports, are passed over for the same reason.

The same commit reads the base's wires per corner and extracts the revision's from its DEF, scaled by corner as the base's finish stage does, because the revision's clock report reads one parasitics file per corner. The commit before it changed only comments.

Placement and repair
--------------------

Each new register was placed at the median of the base registers that it feeds, or of those in its fan-in cone where it feeds none, and its copied gates with it. The base cells stay locked until the routes are done. The legalizer moved 10 of the new cells across more than 12 rows, the farthest ``u_capture.g_port[1].clipped[3]`` by 58.7 um, because no nearer sites were free.

The copied cones put 12 base nets over the fanout limit of 8, among them ``_0578_``, the output of ``u_sequencer.pass_start``. Repair was allowed on those nets and on the new ones alone. Design repair inserted 48 buffers on 20 nets and resized one cell, which left the functional mode 0.034 ns short of setup at ``u_solver.word_state[0]`` on estimated wires. Setup repair then removed 8 of the buffers, inserted 6 buffers and a pair of inverters, and resized 36 cells, for +0.175 ns there. Hold repair added nothing. The endpoints under its 0.1 ns margin, the worst ``u_capture.u_bank2.u_sram/A_ADDR[2]`` at +0.084 ns, lie on base paths that it may not change.

Timing
------

Figures from the flow's reports on extracted wires, base and revision:

==========================  =============  ==============
figure                      run 17 (base)  revision
==========================  =============  ==============
setup WNS, slow             +0.890 ns      +0.871 ns
hold WNS, fast              +0.075 ns      +0.078 ns
shift setup WNS, slow       +2.169 ns      +1.710 ns
shift hold WNS, fast        +0.076 ns      +0.078 ns
clock insertion, slow       1.990 ns       1.995 ns
register skew, slow         0.191 ns       0.195 ns
design area                 1,605,856 um2  1,608,991 um2
signal wire                 2,268,401 um   2,319,647 um
==========================  =============  ==============

The worst setup path now starts at ``u_sequencer.pass_start`` and ends at ``u_solver.word_state[0]`` (+0.871 ns). It runs through the new buffers on ``_0578_``, whose driver sees 0.157 pF at a slew of 0.82 ns. The base's worst path into ``u_solver`` had +0.975 ns. The worst functional hold path is a base path too (``u_correlator.first_pipe[2]`` to ``u_correlator.g_lane[2].u_lane.term_i[13]``, +0.078 ns). The flow reports the shift mode as a summary only, so the paths behind its figures, the lower shift setup slack among them, are not recorded here.

The paths into the new registers are short. ``write_clipped`` has +2.052 ns of setup slack at the slow corner and the flags +3.622 to +4.350 ns. The gated input of ``read_q`` fell from +4.614 to +4.409 ns and that of ``write_q`` from +6.914 to +6.676 ns.

Slack at the estimate memory's enables
--------------------------------------

Slack in ns at the slow, typical and fast corners, on the base database of run 17 before the change and on the revision after it:

======  ========  ============  ============  ============  ============
pin     corner    setup before  setup after   hold before   hold after
======  ========  ============  ============  ============  ============
A_WEN   slow      +6.375        +6.356        +0.604        +0.622
A_WEN   typical   +7.012        +7.002        +0.344        +0.354
A_WEN   fast      +7.370        +7.365        +0.193        +0.199
A_MEN   slow      +6.423        +6.406        +0.549        +0.564
A_MEN   typical   +7.039        +7.030        +0.312        +0.320
A_MEN   fast      +7.388        +7.383        +0.172        +0.177
======  ========  ============  ============  ============  ============

Routing
-------

The wires of the 382 nets whose pins changed were removed inside an incremental global route. It left an overflow of 20, and the global router routed those nets again together with the nets around the congestion. The detailed router's violations then fell as follows:

=========  ==========
iteration  violations
=========  ==========
1          281
2          113
3          69
4          32
5          12
6          0
=========  ==========

Antenna repair then found 8 violations and cured them with a jumper on each of the 8 nets. The antenna check that followed found no net and no pin violation, and the router's DRC report is empty.

Clock leaves and scan chains
----------------------------

Every new flip-flop joined a recorded leaf of the ungated ``clk_core`` tree, and no clock cell was added. The clock tree change check finds the 1,128 tree cells of the base unchanged and 17 new sinks, each on a leaf of the base. The farthest new flop lies 135.8 um from its leaf buffer (``u_capture.g_port[1].clipped[6]``).

===========================  =======================  ===========
leaf                         new sinks                loads after
===========================  =======================  ===========
clknet_leaf_54_clk_core      port 0 flags 3, 6        8
clknet_leaf_55_clk_core      port 0 flags 0, 1        8
clknet_leaf_56_clk_core      port 0 flags 2, 4        8
clknet_leaf_276_clk_core     port 0 flags 5, 7        6
clknet_leaf_35_clk_core      port 1 flags 0, 1        8
clknet_leaf_36_clk_core      port 1 flags 2, 3        8
clknet_leaf_37_clk_core      port 1 flags 4, 5        8
clknet_leaf_38_clk_core      port 1 flags 6, 7        8
clknet_leaf_99_clk_core      ``write_clipped``        7
===========================  =======================  ===========

Each new flop was stitched after the nearest base flop of a ``clk_core`` chain, 3.8 to 11.9 um away, and the revision's chain report was traced again from the scan inputs:

=====  =============  ==============  ===================================================
chain  run 17 (base)  revision        new flops
=====  =============  ==============  ===================================================
0      292            300             port 0 flags 0, 3, 4, 5, 7 and port 1 flags 3, 4, 7
1      292            300             port 0 flags 1, 2, 6 and port 1 flags 0, 1, 2, 5, 6
2      293            294             ``write_clipped``
=====  =============  ==============  ===================================================

The other 13 chains are unchanged. The scan shift simulation of the revision's final netlist shifted all 16 chains, 4,538 flops, with no mismatch.

Checks
------

The equivalence checker proved the revision's final netlist equal to the patched RTL (``make eco-equivalence``), with ``scan_en`` held at 0, the registers matched freely rather than one to one, and the 15 SRAMs compared at their pins. The control rule was off, as for the base, so glitches on clocks and resets are not covered.

The revision's layout checks (``make eco-signoff-checks``) passed, 7 of 7:

===========================  ======  ===========================================================
check                        result  remark
===========================  ======  ===========================================================
clock report                 pass    6 scenes, insertion, skew, fanout, slew and SRAM leads met
clock tree change            pass    1,128 tree cells unchanged, 17 new sinks on leaves
GDS                          pass    keep-out clear on 34 layers, nothing on TopMetal2
floorplan                    pass    chains held to the revision's report
scan shift                   pass    16 chains, 4,538 flops
four-state reset             pass    patched RTL, synthesized and final netlists
SRAM pin registers           pass    593 pins of 15 SRAMs
===========================  ======  ===========================================================

The SRAM clock leads of the revision lie between 0.639 and 0.759 ns at the slow corner. The three macros whose lead failed on the first revision now lie within the window in both revisions.

``make eco-checks-bad``, which shows the clock tree change and floorplan checks failing on doctored copies, was run on the first revision only and not on this one.

Sign-off
--------

The whole sign-off of the final revision is part of run 18, which also builds the revision's hand-off views. Its figures are not yet recorded here. The revision's timing models were checked against its flat block at three corners, with and without a driver on the inputs, and passed 2,340 of 2,340 comparisons.

The first revision, on the base of run 08, was signed off with the following slack in ns (extracted wires, 5% derates), against the base's sign-off of run 09:

=====  ========  ==============  ==============  ==============  ==============
mode   corner    setup, run 09   setup, run 12   hold, run 09    hold, run 12
=====  ========  ==============  ==============  ==============  ==============
func   slow      +0.383          +0.372          +0.250          +0.247
func   typical   +2.097          +2.095          +0.139          +0.139
func   fast      +2.705          +2.704          +0.062          +0.062
shift  slow      +2.171          +2.173
shift  typical   +4.720          +4.718
shift  fast      +6.097          +6.098
=====  ========  ==============  ==============  ==============  ==============

Its power on the workload was 21.90 mW (run 09: 21.78 mW), and DRC without the density rules, LVS and the router's checker found nothing.

Open items
----------

The worst hold slack of the revision (+0.078 ns in both modes) is under the flow's 0.1 ns margin, as the base's is. The worst functional hold path is a base path, which the change script holds, and the shift mode's worst path was not looked at. The sign-off figures of the final revision wait for run 18, and the frozen check there is the only count of resized base cells.

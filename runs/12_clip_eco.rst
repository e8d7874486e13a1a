Run 12: layout change of the clip-handling revision
===================================================

The clip-handling revision is laid out as a change on the routed base database (``make eco-layout``). It was first made on the base of run 08, where it added 224 cells, rerouted 360 nets and was signed off with +0.372 ns setup and +0.062 ns hold. The figures below are those of the final revision, made on the routed database of run 17. The change script ran with the two fixes described under Changes for the base of run 17. They were committed after the run, in 074636d, so the summary of the revision's layout checks names f156467, the commit of the checkout at the time.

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

The change report gives these counts (``added cells 247``, ``moved cells 0``, ``removed cells 0``), which is within the bound of 300 on the eco_instances goal. Fill is counted apart. 294 fill cells were taken out where the new cells went, and 56 were placed in the gaps that they left. The frozen check of sign-off run 18 agrees, with 247 cells added and none removed, resized or moved.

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

The worst setup path now starts at ``u_sequencer.pass_start`` and ends at ``u_solver.word_state[0]`` (+0.871 ns). It runs through the new buffers on ``_0578_``, whose driver sees 0.157 pF at a slew of 0.82 ns. The base's worst path into ``u_solver`` had +0.975 ns. The worst functional hold path is a base path too (``u_correlator.first_pipe[2]`` to ``u_correlator.g_lane[2].u_lane.term_i[13]``, +0.078 ns). The lower shift figure is a recovery check. In scan shift ``rst_core_n`` reaches every flip-flop through the reset bypass, and the new flags take the reset net of a nearby base register. Sign-off run 18 finds the worst of these paths at ``u_capture.g_port[0].clipped[6]`` (+1.714 ns), where the base's ends at ``u_capture.g_port[1].count[0]`` (+2.172 ns). The functional recovery check of the same flag has +1.147 ns (base +1.577 ns).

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

The wires of the 382 nets whose pins changed were removed inside an incremental global route (the sign-off counts 522 rerouted nets, since the router also moved wires of neighbours). It left an overflow of 20, and the global router routed those nets again together with the nets around the congestion. The detailed router's violations then fell as follows:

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

The whole sign-off of the revision ran in run 18, after its hand-off views were built, and passed every check that applies. Its timing models were checked against its flat block at three corners, with and without a driver on the inputs, and passed 2,340 of 2,340 comparisons::

  frozen     placement 0 changes, clock_tree 0 changes (17 new sinks allowed)
  goals      eco_instances 247 (at most 300)
  mutants    86.667 % (at least 85), 26 of 30 caught
  equiv      4538 of 4538 registers' next states proved equal to the synthesised netlist

The record check was not applied. The run wrote the revision's figures into the sign-off table instead of comparing them, and that table is not part of this record. Mutants pass on the revision, 26 of 30 caught, because the clip run reaches the solver's no-estimate flag, which the base's testbench never does. The base's sign-off in the same run catches 25 of 30 and is left open on that check.

Slack in ns from sign-off run 18, with extracted wires and 5% derates. The setup columns include the recovery checks, which set the shift figures.

=====  ========  ============  ============  ============  ============
mode   corner    setup, base   setup, rev.   hold, base    hold, rev.
=====  ========  ============  ============  ============  ============
func   slow      +0.890        +0.872        +0.254        +0.279
func   typical   +2.385        +2.383        +0.142        +0.154
func   fast      +2.913        +2.912        +0.076        +0.078
shift  slow      +2.172        +1.714        +0.254        +0.279
shift  typical   +4.546        +4.285        +0.142        +0.154
shift  fast      +5.902        +5.740        +0.076        +0.078
=====  ========  ============  ============  ============  ============

=============================  =====================  =====================
figure                         base                   revision
=============================  =====================  =====================
power on the workload          22.42 mW               22.56 mW
static drop, ``VDD``           1.09 mV (0.091%)       1.10 mV (0.091%)
static drop, ``VSS``           0.52 mV (0.044%)       0.52 mV (0.044%)
signal wire                    2,268,444 um           2,319,648 um
=============================  =====================  =====================

DRC (without the density rules, as for the base), LVS, the antenna check and the router's checker find nothing on the revision. The SRAMs are black boxes to DRC and LVS.

Open items
----------

The worst hold slack of the revision in the flow's reports (+0.078 ns in both modes) is under the flow's 0.1 ns margin, as the base's is. It lies on a base path, which the change script holds.

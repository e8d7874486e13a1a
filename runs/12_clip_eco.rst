Run 12: layout change of the clip-handling revision
===================================================

The clip-handling revision was laid out as a change on the routed base database of run 08 (``make eco-layout`` at commit 30dc6c9, which took 41 s; later changes of the change script touch only its change report and comments and give the same DEF). The patched copy was synthesized with the base's script, and the change script found 17 registers that the base lacks, the 16 clip flags of ``u_capture`` and ``u_estimate.write_clipped``. Their fan-in cones hold 190 gates in the patched netlist, of which 10 are synthesis buffers that were left to repair, so 180 gates were copied. The gate on the estimate memory's write pin became two gates at the wrapper's ``write_q`` and ``read_q`` registers, because the wrapper registers ``select & write`` and ``select & ~write`` there.

=========================================  =====
instances                                  count
=========================================  =====
new flip-flops (``sg13g2_sdfrbpq_1``)      17
gates copied from the patched netlist      180
gates at the pin registers                 2
buffers for fanout, slew and capacitance   25
added                                      224
moved, removed or resized base cells       0
=========================================  =====

The sign-off's frozen check agrees (``cells_added=224 cells_removed=0 cells_resized=0 cells_moved=0``), so the eco_instances goal reads 224 against its bound of 300. Fill is not counted there. 279 fill cells were taken out where the new cells went, and 41 were placed in the gaps they left.

Placement and repair
--------------------

The flags of each port were placed at the median of the base registers of their cones, beside the port's ``sample_data`` registers, and ``write_clipped`` beside the ``write_q`` and ``read_q`` registers that it feeds. The legalizer moved the flip-flops up to 64.7 um, because free rows wide enough for a scan flop lie about that far from the capture column. A first version of the change script moved 9 base cells by a site or two, two clock buffers among them, because repair and its own legalization shift neighbours of new cells unless these are locked. The base cells are therefore locked from the start of the script until the routes are done.

The copied cones took inputs from registers such as ``u_correlator.result_valid``, whose nets then exceeded the fanout limit of 8. Repair was allowed on those 13 base nets and on the new nets alone. It inserted 24 buffers on 7 nets, and the last step of setup repair one more. Hold repair added nothing and could not reach its 0.1 ns margin on five scan endpoints, the SCD pins of new flags, whose chain data comes on base nets that were held.

Slack at the estimate memory's enables
--------------------------------------

Slack in ns from the flow's reports on extracted parasitics, before the change (base database) and after it:

======  ========  ============  ============  ============  ============
pin     corner    setup before  setup after   hold before   hold after
======  ========  ============  ============  ============  ============
A_WEN   slow      +6.399        +6.376        +0.568        +0.590
A_WEN   typical   +7.006        +6.992        +0.331        +0.344
A_WEN   fast      +7.357        +7.348        +0.183        +0.191
A_MEN   slow      +6.310        +6.362        +0.650        +0.597
A_MEN   typical   +6.952        +6.984        +0.379        +0.348
A_MEN   fast      +7.324        +7.345        +0.219        +0.194
======  ========  ============  ============  ============  ============

The paths into the new registers are short. ``write_clipped`` has +3.39 ns of setup slack at the slow corner, and the gated ``read_q`` input +7.00 ns.

==========================  =============  ===========
figure                      run 08 (base)  run 12
==========================  =============  ===========
setup WNS, slow             +0.260 ns      +0.252 ns
hold WNS, fast              +0.074 ns      +0.052 ns
shift setup WNS, slow       +2.434 ns      +2.435 ns
clock insertion, slow       1.721 ns       1.727 ns
register skew, slow         0.203 ns       0.209 ns
design area                 1,592,797 um2  1,595,902 um2
==========================  =============  ===========

The worst hold path is now the scan path into ``u_capture.g_port[0].clipped[0]`` (+0.052 ns at the fast corner). The worst setup path is the base's correlator product path, 8 ps worse after its neighbours were routed again.

Routing
-------

The wires of 360 nets whose pins changed were removed inside an incremental global route (the sign-off counts 495 rerouted nets, since the router also moved wires of neighbours). The router's violations fell over its iterations as follows, and one antenna was cured with a jumper:

=========  ==========
iteration  violations
=========  ==========
1          334
2          131
3          99
4          53
5          48
6          0
=========  ==========

The antenna check then found no violation, so no further antenna repair was needed.

Clock leaves and scan chains
----------------------------

Every new flip-flop joined a leaf of the base's spare-leaf report on the ungated ``clk_core`` tree, and no clock cell was added. The clock tree change check finds the 1,373 tree cells of the base unchanged and 17 new sinks, each on a net that drove only sinks in the base.

===========================  =======================  ==============
leaf                         new sinks                loads after
===========================  =======================  ==============
clknet_leaf_49_clk_core      port 0 flags 0, 2, 3     8
clknet_leaf_50_clk_core      port 0 flags 4, 5, 6     8
clknet_leaf_51_clk_core      port 0 flags 1, 7        6
clknet_leaf_29_clk_core      port 1 flags 0, 4        8
clknet_leaf_30_clk_core      port 1 flags 1, 3, 6     8
clknet_leaf_31_clk_core      port 1 flags 2, 5, 7     8
clknet_leaf_99_clk_core      ``write_clipped``        6
===========================  =======================  ==============

Each new flop was stitched after the nearest base flop of a ``clk_core`` chain, and the revision's chain report was traced again from the scan inputs:

=====  ============  ============  ===============================
chain  base length   run 12        new flops
=====  ============  ============  ===============================
0      292           300           the 8 flags of port 0
1      292           300           the 8 flags of port 1
2      293           294           ``write_clipped``
=====  ============  ============  ===============================

The other 13 chains are unchanged. The scan shift simulation of the revision's final netlist shifted all 16 chains, 4,538 flops, with no mismatch.

Checks
------

The equivalence checker proved the revision's final netlist equal to the patched RTL, with ``scan_en`` held at 0 (``make eco-equivalence``, 17 s). Both clocks were listed with the control rule off, as for the base, so glitches on clocks and resets are not covered.

The revision's layout checks (``make eco-signoff-checks``, 25 s) passed, except the clock report's SRAM clock lead, which fails on the same three macros as the base (reference bank 6 at 0.826 ns, reference bank 7 at 0.591 ns, correction memory at 0.588 ns):

===========================  ======  =================================================================
check                        result  remark
===========================  ======  =================================================================
clock report                 fail    insertion, skew, fanout and slew met; three SRAM leads as the base
clock tree change            pass    base tree unchanged, 17 new sinks on leaves
GDS                          pass
floorplan                    pass    chains held to the revision's report
scan shift                   pass    16 chains, 4,538 flops
four-state reset             pass    patched RTL, synthesized and final netlists
SRAM pin registers           pass    593 pins of 15 SRAMs
===========================  ======  =================================================================

``make eco-checks-bad`` showed the clock tree change check failing on a copy with ``write_clipped`` moved to the ``clk_core`` root net and on one with a leaf buffer resized, and the floorplan check failing on a chain report with chain 0 one flop longer.

Sign-off
--------

The whole sign-off of the revision (``signoff run signoff/homespun_cal_eco.toml``, 50 minutes on 3 cores) passed 29 checks and failed one, the record, because ``runs/signoff.csv`` had no row for the revision::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for homespun_cal_eco: run once with --record, and commit it
  SIGNOFF FAIL homespun_cal_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The figures were then recorded by a run of only the checks that make them (``--record``), which gave the same values, and a run of the size, placement, frozen and record checks passed the record against them. Mutants pass on the revision, 26 of 30 caught, because the clip run reaches the solver's no-estimate flag, which the base's testbench never does. The SRAM clock lead is not a sign-off item, and the frozen check found no placement or clock tree change beyond the 17 listed sinks.

Slack in ns from the sign-off, with extracted parasitics and 5% derates:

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

The slow-corner hold path now ends at the SCD pin of ``u_capture.g_port[0].clipped[0]``. Power on the workload is 21.90 mW (run 09: 21.78 mW), the signal wire is 2,375,600 um long (2% more, mostly the 16 flag nets that run from the capture column to the estimate memory), and DRC (without the density rules, as for the base), LVS and the router's checker find nothing.

Open items
----------

The hold slack of the five scan endpoints at the new flags lies between +0.05 and +0.06 ns, under the flow's 0.1 ns margin. The change script holds every base net in repair except those over the fanout limit. A trial that also freed the chain nets whose pins changed added 4 hold buffers and brought the worst hold back to +0.074 ns, but it was not taken into this run. The SRAM clock lead of three macros is worked on the base, and the revision inherits it.

Run 27: clip flags beside their clock leaves
=============================================

Run 27 lays out the clip-handling revision on the base of run 26b with
``flow/homespun_cal/eco.tcl``. In the revision of run 23 the 17 new
flip-flops hung 39 to 205 um from the drivers of their clock leaves, and the
clock slew at a clip flag was 124 ps at the typical corner, the nearest of
the block to the sign-off's 150 ps.

Cause
-----

The change script placed each new register by its logic, at the median of
the base registers in its fan-in. For a clip flag that is the port's stored
sample (``sample_data``, 32 of its 38 inputs), which sits beside capture bank
0 or 2 in the west strip and is clocked behind the port's gate. The
free-clock registers of a port (``index``, ``store_valid``, ``armed`` and
the rest of its control) sit 100 to 200 um away, and so do the free-clock
leaves. Within 80 um of the two stored-sample medians of run 26b lies a
single free-clock register. No clustering of the base's leaves can put a
free slot where the base has no free-clock sink, and a new leaf buffer would
change the frozen tree.

The spare-leaf report of the base also counted leaves that drive a clock
gate or a lead cell, which the change script passes over.

Fix
---

Each new register now takes the recorded leaf nearest its logic that has
room, drives registers alone and has a free stretch of fill within 50 um of
its driver, and is placed in that stretch. Its gates stay by the logic, so
the data wire into the flag is the long one. A far sink would lengthen a net
of the frozen tree and slow the clock edge at every register on it, while
the data wire costs only setup slack, of which a flag has about 4 ns. The
base's spare-leaf report lists only the leaves that the script can use.

Run 27a placed each register at its leaf's driver and left it to the
legalizer, which pushed three of port 0's flags 73 to 95 um away into the
gaps between the gates of their logic. Run 27b placed each in the nearest
free stretch of its leaf, and two of them still lay 58.7 um from a crowded
leaf. Run 27c passes over a leaf without a stretch within 50 um.

Results
-------

``make late-change`` on the final base of run 26b, functional mode:

=====  ========  ==========  ==========
pin    corner    setup       hold
=====  ========  ==========  ==========
A_WEN  slow      +6.321      +0.641
A_WEN  typical   +6.961      +0.377
A_WEN  fast      +7.328      +0.219
A_MEN  slow      +6.318      +0.635
A_MEN  typical   +6.962      +0.372
A_MEN  fast      +7.331      +0.214
=====  ========  ==========  ==========

The recorded spare leaves have 73 free sinks (56 in run 23). The base of run 26b has 61 free sinks on 20 leaves within 50 um of the
capture writer's registers and 12 on 2 beside the estimate write enable. In
run 27c the flags of port 0 took leaves 101 to 104 and those of port 1
leaves 94 to 96, and ``write_clipped`` took leaf 77 beside the estimate
write enable. The leaves within 50 um of the new flip-flops held 33 free
slots in the base, on 10 leaves.

=========================================  ==================  ==================
figure                                     run 23 revision     run 27c
=========================================  ==================  ==================
new flip-flop to its leaf's driver         39.4 to 205.3 um    2.4 to 43.6 um
new flip-flop to its logic                                     0 to 206 um
clock slew at a new flip-flop, slow                            0.064 to 0.135 ns
clock slew at a new flip-flop, typical     124 ps (clip flag)  41 to 87 ps
instances added / moved                    246 / 0             208 / 0
nets routed again                          377                 354
setup, func slow (flow / sign-off)         +0.366 / +0.363     +0.954 / +0.954
setup, shift slow (sign-off)               +3.084              +1.380
hold, fast (flow / sign-off)               +0.047 / +0.047     +0.116 / +0.120
=========================================  ==================  ==================

The sign-off's slack and electrical checks (``--only slack,electrical``)
passed 39 of 39 and 19 of 19 items on the revision::

  figures: period_ns=8.333 setup_slack_ns=0.95389 hold_slack_ns=0.1201

Its other figures: setup at typical and fast +2.231 and +2.819 ns (func) and
+4.290 and +5.825 ns (shift), hold at slow and typical +0.304 and +0.203 ns.
The clock check of the revision meets every target in all six scenes::

  func/slow      clk_core      1.907      1.188   0.224  0.653-0.776          8        0  0.103 (0.595)

The revision's layout checks passed 7 of 7 (clock report of six scenes,
clock tree change, GDS, floorplan, scan shift, reset states, SRAM pin
registers), and ``make eco-equivalence`` proved its final netlist equal to
the patched RTL with ``scan_en`` held at 0. Synthesis of the patched RTL
gives 33,458 logic cells by the sign-off's count.

``make power-report`` on the final revision, with the workload of the base
testbench, gives 11.918 mW in the layout tool and 14.510 mW in OpenROAD
(clock 3.976 mW, flip-flops 7.437 mW), 0.11 mW over the base of run 26b.
The sign-off's power was not run (15.63 mW in run 23).

Not checked
-----------

- The flip-flop to logic distances of the revision of run 23 were not
  reported.
- The rest of the sign-off was not run on the revision.

Run 30: hold repair on the extraction, only the ends under the margin
=====================================================================

The routed clock stage repairs hold once more on its extracted routes, with
the 0.1 ns margin of the clock tree and route stages (run 26 record). On the
routed base of run 26b it found 11 ends under the margin, the worst at
+0.063 ns, and then added 555 buffers and resized 82 cells, 633 changed cells
in all, with the wires of 447 nets removed. Hold at the fast corner came to
+0.120 ns. Run 30 runs the stage again on the route stage's database of run
26b, four threads.

Cause
-----

Before the repair, only the fast scenes of the two modes had ends under the
margin: 10 in the functional mode and 11 in the shift mode, the data pins of
reference banks 1 and 2 and the scan input of ``u_bridge.held_rdata[7]``.
The slow and typical scenes had none (worst +0.220 and +0.155 ns). The repair
then raised nearly every end of the fast scenes that lay under about 0.17 ns,
by one buffer or more (about 0.05 ns each). By the end's hold at the fast
corner before the repair, the lower of the two modes:

=================  =====  ======
hold (ns)          ends   raised
=================  =====  ======
under 0.10         11     11
0.10 to 0.12       125    125
0.12 to 0.13       98     95
0.13 to 0.14       119    111
0.14 to 0.15       158    111
0.15 to 0.16       192    59
0.16 to 0.17       255    16
0.17 to 0.30       6,005  0
=================  =====  ======

The layout tool's hold repair keeps hold slack in hand, about 0.07 ns above
the margin, at ends that already meet the margin, so that wires still to
come do not take them under it. On extracted routes no wires are to come, and
the padding is what filled the 555 buffers. Probes on the same database
before the repair, each without any other change, place the rule there and
nowhere else:

====================================================  =======  =========
probe                                                 buffers  fast hold
====================================================  =======  =========
as run (margin 0.1 ns, setup guard 0.85 ns)           555      +0.120
no setup guard                                        555      +0.120
functional mode alone, fast scene alone               539      +0.124
clock period of ``clk_core`` doubled                  555      +0.120
hold uncertainty 0 instead of 0.05 ns                 28       +0.141
margin 0                                              1        +0.091
padding of ends that meet the margin turned off       14       +0.101
====================================================  =======  =========

The scenes, the reading of several scenes in one mode and the setup guard do
not add buffers: one mode timed in one scene pads as much, and the guard only
bounds what each buffer may cost in setup. That probe read the constraints
once, before the extraction, which moved some ends by a few picoseconds
(worst +0.086 against +0.091 ns in the functional mode). The extraction read into each scene gives the hold
that the sign-off finds, to the picosecond, before and after. At a margin of
0 the repair still raised the one end under 0.07 ns.

Fix
---

The flow passes the layout tool a file of its own options (``tools/``), and
the routed clock stage reads it before its hold repair, which then pads only
the ends under the margin. The earlier repairs, on placement estimates and
global routes, keep the padding, because the wires of those stages still
change. The margin stays at 0.1 ns.

Results
-------

Where the buffers went, by the end they feed (the worst, where a buffer
feeds several) and that end's hold at the fast corner before the repair:

===============================  =========  ===========  ===========  ===========  ===  ======
end                              under 0.1  0.10 - 0.12  0.12 - 0.15  0.15 and up  26b  run 30
===============================  =========  ===========  ===========  ===========  ===  ======
lane scan inputs                 2          66           104          24           196  1
reference bank data and address  17         56           75           3            151  11
capture and estimate SRAM pins   0          10           34           12           56   0
solver scan inputs               0          5            24           13           42   0
other correlator scan inputs     0          4            26           3            33   0
register port input registers    0          24           6            0            30   0
renormalizer scan inputs         0          1            19           0            20   0
other scan and data inputs       1          2            16           5            24   1
output ports                     1          0            0            2            3    1
all                              21         168          304          62           555  14
===============================  =========  ===========  ===========  ===========  ===  ======

The columns give run 26b by class, and the last two the totals of both
runs. Of the 14 buffers of run 30, 10 went to ends under the margin in both
modes, one to the scan input of ``u_bridge.held_rdata[7]``, under it in the
shift mode alone, and three to data pins of reference banks 1 and 2 at 0.10
to 0.12 ns. The repair's lines of both runs are kept with the tools' logs.

Flow reports (hold at fast, setup at slow) and the sign-off's timing checks
(``--only timing``, each corner timed alone on its own extraction) on the
finished layout:

=====================================  ===================  ===================
figure                                 run 26b              run 30
=====================================  ===================  ===================
cells added / resized by the repair    555 / 82             14 / 0
nets rerouted after the repair         447                  14
hold, flow, func / shift               +0.120 / +0.120      +0.101 / +0.101
hold, sign-off, slow / typical / fast  +0.304 / +0.202 /    +0.220 / +0.155 /
                                       +0.120               +0.101
setup, sign-off, func slow             +0.971               +0.971
setup, sign-off, shift slow            +1.382               +1.382
design area, final (um2)               1,600,017            1,596,032
router violations, antenna faults      0 / 0                0 / 0
=====================================  ===================  ===================

The sign-off's timing checks passed, 8 of 8. Its worst hold at the fast
corner is the input ``reg_wdata[22]`` into ``u_bridge.wdata_in[22]`` at
+0.101 ns in both modes, and at slow and typical the write data pin of
reference bank 7, ``A_DIN[13]``.

Not checked
-----------

- The rest of the sign-off (DRC, LVS, power, IR drop and the others) was not
  run on this layout, and neither was the clip-handling revision on it.
- The 0.07 ns is read off the repair's behaviour on this database, not from
  a stated figure of the tool.
- The hold of 26b at slow and typical (+0.304 and +0.202 ns) was itself
  padding, and goes back to the route stage's +0.220 and +0.155 ns.

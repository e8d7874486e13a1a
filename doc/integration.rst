Homespun-CAL integration
========================

Homespun-CAL is delivered to the chip as a hard block, ``homespun_cal``, laid out flat in IHP SG13G2 with 15 of the kit's single-port SRAMs and 33,816 logic cells (42,558 cells as placed, with buffers, clock cells, tie cells and 996 spare cells). It runs ``clk_core`` at 120 MHz, or at 150 MHz in the 150 MHz grade, and the register port on ``clk_reg`` at 30 MHz, asynchronous to each other. Both grades are the same layout, signed off at both periods, and differ for the chip only in the period of ``clk_core``, the inside budgets that follow from it and the bound on the resets (Homespun-CAL implementation plan, section Speed grade: 150 MHz). Its ports and their behaviour are given in the Homespun-CAL interface document. This document gives what the chip needs to place, supply, clock, time and test the block, for the base and for its two revisions, the clip-handling revision and the clip-status revision.

The hand-off views of all three revisions come from layout run 47l, which built the base, laid the clip-handling revision out on it and built the clip-status revision on that in metal alone. The layout figures below are those of layout run 47l. Sign-off run 48 built all three revisions again from a clean checkout of the same commit, whose final layouts equal those of layout run 47l byte for byte (final DEF), and signed each of them off at 120 and 150 MHz. The sign-off figures below (power, drop, mean clock arrival, sign-off clock skew, verdicts) are those of sign-off run 48.

Outline and keep-out
--------------------

The block is a rectangle with its origin at the lower left corner. A keep-out at the northeast corner holds no cell, wire or strap on any layer, and is free for the chip.

===============================  ==========================================
item                             value
===============================  ==========================================
die                              2100.96 x 1500.66 um
keep-out, northeast              x 1436.64 to 2100.96 um, y 1024.38 to 1500.66 um (664.32 x 476.28 um)
core inset                       7.68 um at the sides, 7.56 um at the top and bottom
layers used                      Metal1 to Metal5, TopMetal1
layers left to the chip          TopMetal2, and every layer inside the keep-out
===============================  ==========================================

The abstract (LEF) gives the whole rectangle as the macro's size. Its obstructions cover Metal1 to Metal5 and TopMetal1 over the die less the keep-out, and it has no obstruction on TopMetal2. The chip can therefore route across the keep-out on any layer and over the block on TopMetal2. A placer sees the keep-out as part of the macro, so the chip cannot place cells there without a placement region of its own.

Nothing is drawn on TopMetal2 or its via. The GDS check of each revision's hand-off set confirms this, and a clear keep-out on all 35 layers.

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the block from its edge: horizontal Metal3 on the west and east edges, vertical Metal2 on the south edge. The north edge has no pin. The capture ports lie on the west edge, the weight port on the east edge, and the register port, clocks, resets and scan on the south edge. Every pin carries the antenna figures of the block's side of its net (gate area of the input buffer, diffusion area of the output driver, metal areas) in the LEF.

The tables below are generated from the committed abstract of the base revision by ``make pin-table``. Pin positions are the centres along the edge. Layout run 47l keeps the pins and straps of the previous hand-off, and its abstracts differ from those only in the antenna figures, which follow the block's own routing. The chip must therefore take the antenna figures from the abstract of the revision that it receives.

.. include:: integration_pins.rst

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner), and ground ``VSS``. Its supply pins are its TopMetal1 straps, listed above: 4 um wide, vertical, with a ``VDD`` strap every 100 um from x = 32.68 um and a ``VSS`` strap 50 um east of each. The straps under the keep-out stop at y = 1022.74 um, and short straps stand in the channels between the reference banks. The SRAMs' array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block.

The chip's grid must connect to every strap from TopMetal2, with TopVia2 arrays where its straps cross them. The drop inside the block was computed with every strap held at the supply, so a strap left unconnected or fed from one end only is not covered by it. Crossings at most 200 um apart along each strap keep the drop along TopMetal1 itself under 0.2 mV. At 171 mW (the upper figure of the Homespun-CAL implementation plan, section Power grid) the 15 full-height ``VDD`` straps alone would carry about 10 mA each, or 6.7 uA/um, and a 4 um strap of 5.3 mohm/um drops i r L^2 / 8 = 0.18 mV between crossings 200 um apart.

=============================  ===========================  ======================  ======================
figure                         base                         clip-handling revision  clip-status revision
=============================  ===========================  ======================  ======================
static drop, ``VDD``, 120 MHz  0.654 mV (0.0545% of 1.2 V)  0.655 mV (0.0546%)      0.656 mV (0.0547%)
static drop, ``VDD``, 150 MHz  0.815 mV (0.0679%)           0.817 mV (0.0681%)      0.818 mV (0.0682%)
static drop, ``VSS``, 120 MHz  0.920 mV (0.0767%)           0.920 mV (0.0767%)      0.922 mV (0.0768%)
static drop, ``VSS``, 150 MHz  1.149 mV (0.0958%)           1.149 mV (0.0958%)      1.152 mV (0.0960%)
limit, each rail               3%                           3%                      3%
workload power, 120 MHz        15.02 mW                     15.13 mW                15.15 mW
workload power, 150 MHz        17.50 mW                     17.64 mW                17.66 mW
=============================  ===========================  ======================  ======================

The drop and the power are those of sign-off run 48, the power at the typical corner on the workload run. Of the 15.02 mW of the base at 120 MHz, the clock tree takes 4.19, the flip-flops 7.73, the logic 2.37 and the SRAMs 0.73 mW. The SRAM figure reads each access from the separate duties of the macro's enables and is low (Run 21: where the workload's power goes, section Power by group). Counted access by access, the SRAMs take 5.18 mW of the layout tool's report of the same layout, which then gives the base 16.66 mW, 5.02 mW while codes and weights load, 30.81 to 30.86 mW in each pass and 4.92 mW in the tail (``make power-report`` on the layouts of sign-off run 48). The limit is that of the specification.

The chip's own drop to the block's straps adds to the block's, and both must stay within the chip's 3% budget.

Clocks
------

Both clock pins are on the south edge. The block's clock trees start at its pins, so the chip's tree must treat each clock pin as a sink with the insertion delay below. The port budgets count from the mean arrival at the block's registers (see Port timing), so that is the figure to balance against the chip's registers.

The trunks of the trees are built of ``sg13g2_buf_8`` and ``sg13g2_buf_16``, and each leaf drives up to seven sinks. The registers' tree of ``clk_core`` hangs one ``sg13g2_buf_8`` below the clock's root, so that the lead taps of the SRAMs farthest from the root can take the root's own net (Homespun-CAL implementation plan, section Clocks, resets and test). Each SRAM clock pin leads the mean arrival of the registers that drive and capture its data by 1.033 to 1.118 ns at the slow corner, inside the window of 0.95 to 1.15 ns (Homespun-CAL implementation plan, section SRAM timing), and its clock slew is at most 0.085 ns. This is inside the block and needs nothing from the chip.

==========  =======  ============  ===============  ===========  =============
clock       corner   mean arrival  latest register  latest SRAM  register skew
                     (ns)          (ns)             pin (ns)     (ns)
==========  =======  ============  ===============  ===========  =============
clk_core    slow     1.735         1.931            0.814        0.210
clk_core    typical  1.101         1.235            0.527        0.132
clk_core    fast     0.740         0.839            0.375        0.097
clk_reg     slow     0.616         0.745                         0.147
clk_reg     typical  0.385         0.471                         0.098
clk_reg     fast     0.259         0.318                         0.069
==========  =======  ============  ===============  ===========  =============

The figures are those of the base, with the 5% derates and an ``sg13g2_buf_4`` driving the pin. The mean arrival is that of sign-off run 48. The other columns come from the clock reports of the layout checks, which met every target in all six scenes (both modes at three corners) on all three revisions and found no tree cell without load. The 48 spare flip-flops are sinks of free-clock leaves and are counted with the registers. The latest register is a read-data register of the estimate memory at every corner. Sign-off run 48 reports a clock skew of 0.200 ns for the base.

In the clip-handling revision the mean arrival of ``clk_core`` is 1.738, 1.102 and 0.741 ns at the slow, typical and fast corners (sign-off run 48). Its latest register arrives at 1.943, 1.241 and 0.842 ns and its register skew is 0.217, 0.133 and 0.098 ns, up to 12 ps later and 7 ps wider than in the base, and its new clip flags are not the latest registers. Its SRAM clock pins arrive up to 3 ps later than the base's, with the same leads at the slow corner, and ``clk_reg`` is as in the base. The clip-status revision has the same tree, clock wires and sinks as the clip-handling revision. Its mean arrival of ``clk_core`` is 1.741, 1.104 and 0.742 ns (sign-off run 48), and its latest register and register skew lie within 2 ps of the clip-handling revision's at every corner. Its SRAM clock pins arrive within 2 ps of those of the clip-handling revision, and their leads at the slow corner lie between 1.042 and 1.121 ns. Its ``clk_reg`` figures lie within 1 ps of the base's. Sign-off run 48 reports a clock skew of 0.207 ns for the clip-handling revision and 0.206 ns for the clip-status revision.

The timing models give the clock tree paths without derates. At the slow corner, with a 0 ns transition on the pin, they run from 0.633 to 1.798 ns on ``clk_core`` and from 0.514 to 0.655 ns on ``clk_reg`` (rising edge, base), and count clock gates and SRAM clock pins as sinks. In the clip-handling revision the paths of ``clk_core`` run from 0.634 to 1.810 ns, and those of ``clk_reg`` are as in the base. In the clip-status revision the paths of ``clk_core`` run from 0.635 to 1.810 ns, and those of ``clk_reg`` lie within 2 ps of the base's. In the slow model of every revision ``clk_core`` has a pin capacitance of 11.9 fF and ``clk_reg`` 19.4 fF.

Port timing
-----------

The block was signed off with the following budgets and environment. An input budget is the time that the outside path takes after the clock edge, and an output budget the time that it needs before the next edge. Every budget counts from the mean clock arrival at the block's registers, so the chip must add the mean arrival of the table above to have them at the clock pin. For example, a capture input may arrive up to 3.3 + 1.735 = 5.035 ns after the ``clk_core`` edge at the block's pin at the slow corner.

Functional mode (``scan_en`` and ``test_mode`` low):

==================================================================  ==========  =====================  ======================
ports                                                               clock       input, max / min (ns)  output, max / min (ns)
==================================================================  ==========  =====================  ======================
``capN_tdata``, ``capN_tvalid``, ``capN_tlast``, ``capN_tuser``     clk_core    3.3 / 0.0
``capN_tready``                                                     clk_core                           3.3 / 0.0
``wgt_ready``                                                       clk_core    4.2 / 0.0
``wgt_data``, ``wgt_index``, ``wgt_valid``                          clk_core                           4.2 / 0.0
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``             clk_reg     15.0 / 0.0
``reg_ack``, ``reg_rdata``, ``reg_irq``                             clk_reg                            15.0 / 0.0
==================================================================  ==========  =====================  ======================

The resets have no budget. Each is bounded to one core period, 8.333 ns at 120 MHz and 6.666 ns at 150 MHz, from its pin to the flip-flops that it clears inside the block, with no hold check.

Scan shift (``scan_en`` and ``test_mode`` high, both clocks at 25 MHz): every synchronous port, the scan ports included, has 10.0 ns in and out and a minimum of 0.0 ns. ``scan_in[14:0]`` and ``scan_out[14:0]`` belong to ``clk_core``, ``scan_in[15]`` and ``scan_out[15]`` to ``clk_reg``.

=================================  ==============================================================
environment                        value
=================================  ==============================================================
driver of every input, clocks too  ``sg13g2_buf_4``
load, weight port                  20 fF on ``wgt_data``, ``wgt_index``, ``wgt_valid``
load, other outputs                10 fF
fanout limit                       8
uncertainty, setup                 0.25 ns on ``clk_core``, 1.0 ns on ``clk_reg`` (1.0 ns on both in scan shift)
uncertainty, hold                  0.05 ns
on-chip variation                  5% late and early derates on cells and nets
=================================  ==============================================================

Input hold
~~~~~~~~~~

Counted from the block's clock pin, every functional input must be held for some time after the clock edge, because the inputs reach their flip-flops through short paths while the clock reaches those flip-flops late. The capture inputs need the longest hold, and ``wgt_ready`` comes second. It drives the enables of the clock gates of the weight output register and the weight index count, and the handshake flip-flops of the weight port (Homespun-CAL timing constraints, section Port budgets). The table gives the largest time of each group in the flat block, first without a driver and then behind an ``sg13g2_buf_4``.

=========================================  ========  ============  ============  ============
ports (worst port without a driver)        clock     slow (ns)     typical (ns)  fast (ns)
=========================================  ========  ============  ============  ============
capture inputs (``cap1_tvalid``)           clk_core  1.34 / 1.36   0.86 / 0.87   0.59 / 0.60
``wgt_ready``                              clk_core  1.17 / 1.15   0.76 / 0.75   0.53 / 0.53
register port inputs (``reg_wdata[29]``)   clk_reg   0.20 / 0.23   0.14 / 0.16   0.12 / 0.13
=========================================  ========  ============  ============  ============

In the clip-handling revision the capture inputs need 1.35 / 1.38 ns at the slow corner, 0.87 / 0.89 ns at typical and 0.59 / 0.60 ns at fast, and the other inputs lie within 1 ps of the base's. In the clip-status revision the capture inputs need 1.36 / 1.39, 0.88 / 0.89 and 0.60 / 0.61 ns and ``wgt_ready`` 1.17 / 1.16, 0.76 / 0.75 and 0.53 / 0.53 ns at the slow, typical and fast corners, and the register port inputs lie within 1 ps of the base's. Every time in the table is shorter than the mean arrival of its clock at the same corner. The minimum budgets of 0.0 ns, which count from the mean arrival, therefore cover them, and sign-off run 48 met those budgets on all three revisions.

Timing models
~~~~~~~~~~~~~

Each revision has a Liberty model for the slow, typical and fast corners, each written in a session that read only that corner, for the functional mode and from the block's SDC without its driving cell. The models were generated with the cell and SRAM Liberty that the sign-off reads (Homespun-CAL implementation plan, section Timing views).

The model's setup and hold checks include the block's 5% derates, and its delays (clock to output, clock tree paths) do not. The chip must derate the model's delays as it derates its own cells. The models are written from the constraints of the 120 MHz grade, so the reset pins carry only the 8.333 ns bound, which the model holds as a setup check against ``clk_core``, and the scan and test pins have no arcs in the functional model.

The models were checked against the flat block in OpenSTA, with the netlist and SPEF of the same revision: the model in a top of its own and the flat block, the same port budgets counted from the clock pins, and the worst slack compared port by port at each corner, with no input driver and with ``sg13g2_buf_4`` on every input. A difference is the model's slack less the block's, over the 195 ports that are timed in the functional mode (resets apart).

=======  ================  ================  ================  ================
corner   setup, no driver  hold, no driver   setup, driven     hold, driven
=======  ================  ================  ================  ================
slow     -0.002 to +0.001  -0.011 to +0.001  -0.004 to +0.003  -0.011 to +0.003
typical  -0.001 to +0.000  -0.011 to +0.000  -0.003 to +0.002  -0.011 to +0.002
fast     -0.001 to +0.000  -0.012 to +0.000  -0.002 to +0.001  -0.012 to +0.001
=======  ================  ================  ================  ================

Differences are in ns, for the base. Those of the two revisions agree with them within 1 ps. Without a driver the model reads every port but one within 2 ps of the flat block. The exception is the hold of ``wgt_ready``, which the model reads 11, 11 and 12 ps pessimistic at the slow, typical and fast corners in every revision. A chip that times that port from the model therefore sees it needing up to 12 ps more hold than the block does. Behind a driver the model reads up to 3 ps optimistic, because the driver sees the clock pin's wire as one capacitance and is slower there than on the distributed wire. The chip must keep 10 ps of margin on these checks at the block's ports. The check accepts a model that is at most 5 ps optimistic without a driver, 15 ps with one, and 50 ps pessimistic, and the models of all three revisions passed all 2,340 comparisons.

The models and the check were also held to the port slacks of sign-off run 48, with an ``sg13g2_buf_4`` on every input (``make handoff-signoff-compare``, run in the clone of sign-off run 48 after it), and passed on all three revisions, 2,346 of 2,346 items on each. The sign-off gives a setup and a hold slack for every input that the check times, so every port is compared at every corner. The models read from 12 ps pessimistic (the hold of ``wgt_ready``) to 3 ps optimistic against the sign-off, and the flat block of the check equals the sign-off within 1 ps.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own clock, inside the block. The chip needs no timing on them beyond their minimum length, and must hold both released during scan shift.

==============  ============  ==============================
reset           clock         minimum length
==============  ============  ==============================
``rst_core_n``  ``clk_core``  4 cycles (33.4 ns at 120 MHz,
                              26.7 ns at 150 MHz)
``rst_reg_n``   ``clk_reg``   4 cycles (133.4 ns at 30 MHz)
==============  ============  ==============================

Scan
----

Scan is full, with 16 chains of the block's flip-flops stitched by placement. Chains 0 to 14 hold ``clk_core`` flip-flops and chain 15 the ``clk_reg`` flip-flops, so no chain crosses a clock. ``test_mode`` high bypasses the reset synchronizers and opens the clock gates, and ``scan_en`` high shifts every chain by one flip-flop on each rising edge of its clock. The tester shifts at 25 MHz on both clocks. ``scan_out[k]`` is low while ``test_mode`` is low, and both must be low in functional operation.

====================  ========  =====  =============  ===========
chains                clock     base   clip-handling  clip-status
====================  ========  =====  =============  ===========
0                     clk_core  314    326            326
1                     clk_core  307    311            311
2                     clk_core  313    314            314
3 to 5                clk_core  308    308            308
6 to 8, 10, 12, 13    clk_core  309    309            309
9                     clk_core  310    310            310
11                    clk_core  325    325            325
14                    clk_core  311    311            311
15                    clk_reg   140    140            140
all 16                          4,798  4,815          4,815
====================  ========  =====  =============  ===========

Lengths are in flip-flops, and every chain of each revision was shifted end to end in simulation on its final netlist (layout checks of sign-off run 48). The 48 spare flip-flops of the base are in the chains (Homespun-CAL implementation plan, section Spare cells), each behind the register nearest it, with D held low through a tie cell. The clip-handling revision's 17 new flip-flops join chains 0, 1 and 2 (Run 12: layout change of the clip-handling revision, section Clock leaves and scan chains). The clip-status revision adds no flip-flop to a chain. Its 18 new registers are spare flip-flops that the chains already held, which now take their data from the change instead of a tie cell. The test patterns of each revision must be generated from its own netlist.

The SRAMs' test inputs are tied inside the block, so their built-in test interface cannot be reached from the ports. The memories are written and read only through the functional paths.

=================================================================================  ===========
SRAM pin                                                                           tied to
=================================================================================  ===========
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``       0
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``                                     all 0
``A_BM`` (bit mask)                                                                all 1
``A_DLY``                                                                          1, as the kit's datasheet asks
=================================================================================  ===========

What the chip must do
---------------------

- Metal fill. The block has no fill, and its density was not checked at sign-off (sign-off run 48, DRC without the density rules). The chip's fill must cover the block and its keep-out on every layer, and the chip's density check covers them.
- Antennas at the boundary. The block's own nets pass the antenna rules (sign-off run 48, 0 nets on all three revisions), which covers the wiring inside the block only. A chip net into a block input ends on the gate of that input's buffer, whose area the LEF gives, so the chip's antenna repair must read the LEF's antenna figures and the chip's antenna check must be run on the merged GDS.
- Supplies. Connect every TopMetal1 strap from TopMetal2 as described under Power.
- Clocks. Balance each clock pin with the mean arrival of the table under Clocks.
- Derates. Apply the chip's cell derates to the timing model's delays.
- Speed grade. Time the block with the SDC of the grade that the chip runs, ``homespun_cal_150.*.sdc`` at 150 MHz, and hold the resets to that grade's core period.
- Test. Hold ``scan_en`` and ``test_mode`` low in functional operation, and both resets released during shift.
- Revisions. Take every view of the delivered revision from its own hand-off set, and generate its test patterns from its own netlist. A chip that takes the clip-status revision in place of the clip-handling revision keeps its floorplan and routing at the block, because the outline, pins and abstract are the same, but must read the new netlist, parasitics and timing models, time the block's ports again and generate new patterns.

Revisions
---------

The clip-handling revision is made by a layout change on the routed base. Its outline, pins, power grid and clock tree are those of the base, and its abstract is the same as the base's apart from the note on its first line. The change adds 233 cells and removes, moves or resizes none. Its 17 new flip-flops take free slots on eight ``clk_core`` leaves of the base's tree, four of which then drive eight sinks, the kit's fanout limit. Its netlist, parasitics, timing models and scan chains change.

The clip-status revision is made on the routed clip-handling revision by a change in metal alone (Homespun-CAL clip-status revision). It rewires 148 of the base's spare cells: 18 flip-flops, 65 ``buf_4``, 33 ``mux2_1``, 18 ``a22oi_1``, 3 each of ``inv_1``, ``nand2_1`` and ``nor2_1``, 2 ``a21oi_1``, 2 ``and2_1`` and 1 ``or2_1``. The mapping estimates the load of every net that the change creates or extends against the slow corner's slew and capacitance limits and gives a net over them a spare ``buf_4``, which added 24 of those buffers. It reroutes 323 nets, 273 whose pins changed and 50 that gave way at the new pins, and leaves the wires of every other net as they were. No cell is added, removed, moved or resized, so its base layers, fill, clock tree and chain lengths are those of the clip-handling revision. Its abstract holds the same pins, antenna figures and obstructions as the other two, in another order. Its netlist, parasitics and timing models change. The chip must take every view of a revision from that revision's own set.

=====================  ============================  ================================  ================================
item                   base                          clip-handling revision            clip-status revision
=====================  ============================  ================================  ================================
function               as specified                  estimates of a clipped capture    as the clip-handling revision,
                                                     subband are not written           with the flags readable and the
                                                     (Homespun-CAL clip-handling       suppression switchable
                                                     revision)                         (Homespun-CAL clip-status
                                                                                       revision)
ports                  as specified                  unchanged                         unchanged
registers              as specified                  unchanged                         CTRL[3] and CLIP (0x009) added
outline, pins, grid    as above                      unchanged, frozen by its          unchanged, frozen by its
                                                     sign-off                          sign-off with the base layers
clock tree             as above                      17 more flip-flops on eight       that of the clip-handling
                                                     existing ``clk_core`` leaves      revision, no new sink
cells as placed        42,558, with 996 spare        42,791 (233 added, none           42,791 (none added, removed,
                       cells                         removed, resized or moved)        resized or moved, 148 spare
                                                                                       cells rewired)
flip-flops             4,750, and 48 spare           4,767, and 48 spare               4,785, and 30 spare
                       flip-flops                    flip-flops                        flip-flops
scan chains            16                            16, chain 0 longer by 12, chain   16, as in the clip-handling
                                                     1 by 4 and chain 2 by 1           revision
latest register        1.931 ns (slow)               1.943 ns (slow)                   1.944 ns (slow)
hand-off views         layout run 47l, rebuilt in    layout run 47l, rebuilt in        layout run 47l, rebuilt in
                       sign-off run 48               sign-off run 48                   sign-off run 48
sign-off run 48        open on its mutant check      passed at both grades             passed at both grades
                       alone, at both grades
=====================  ============================  ================================  ================================

Sign-off run 48 of the base is open at both grades on its mutant check alone, which caught 25 of 30 mutants where 26 are needed (one more was proved equivalent), and every other check passed (29 checks). Sign-off run 48 passed every check of the clip-handling revision and of the clip-status revision at both grades (31 checks each), and the mutant check of each caught 26 of 30. On the base, the clip-handling revision and the clip-status revision, the functional setup slack at the slow corner is +0.206, +0.206 and +0.115 ns at 150 MHz and +1.873, +1.873 and +1.782 ns at 120 MHz. Scan shift keeps +3.100, +3.100 and +2.609 ns at the slow corner, and hold keeps at least +0.099 ns at the fast corner on all three.

The routed comparison of the clip-status mapping's load estimates is not met. On the routed revision the 200 nets of the load table are all within their slew limits, and the sign-off's electrical check passes, but 3 of the 64 nets over 0.30 ns came out more than 1.5 times their estimate in slew or length. The worst is ``clip_status_046_repeated_43``, with 0.505 ns of slew against an estimate of 0.275 ns.

The final netlist of each revision is proved equal to its own RTL by the equivalence check, ``make final-equivalence`` for the base (one of the layout checks of ``make signoff-checks``), ``make eco-equivalence`` for the clip-handling revision and ``make eco2-equivalence`` for the clip-status revision. The proof holds ``scan_en`` at 0 and leaves ``scan_out`` out, compares every other output and every SRAM pin, and assumes no reset. Glitches on clocks and resets and the clock crossings are not covered by it. The proofs of all three passed in sign-off run 48, where ``make signoff`` runs those of the revisions after their sign-off (``make release-checks``). The sign-off proved the final netlists of all three revisions equal to their synthesized netlists at every output, register and SRAM input, and its comparison with the RTL proved every output and SRAM input and the next states of all registers but 439 of 4,744 in the base, 440 of 4,761 in the clip-handling revision and 439 of 4,779 in the clip-status revision. Those were compared in 64 random runs of 20,000 cycles without a difference.

Hand-off files
--------------

``make handoff`` writes the views of the base into ``build/handoff/homespun_cal/``, ``make handoff REVISION=homespun_cal_eco`` those of the clip-handling revision into ``build/handoff/homespun_cal_eco/`` and ``make handoff REVISION=homespun_cal_eco2`` those of the clip-status revision into ``build/handoff/homespun_cal_eco2/``, from the final database of each. ``make eco-signoff`` and ``make eco2-signoff`` build a revision's set before its sign-off. The sets of all three revisions were built from the layouts of layout run 47l, and all three again in sign-off run 48. The abstract and the timing models are also committed in ``handoff/homespun_cal/``, ``handoff/homespun_cal_eco/`` and ``handoff/homespun_cal_eco2/``, where sign-off holds them equal to the ones built from the layout. Sign-off run 48 found them equal on all three revisions.

================================  ==============================================================================
file                              content
================================  ==============================================================================
``homespun_cal.gds``              layout merged with the kit's cell and SRAM layouts, nothing on TopMetal2
``homespun_cal.lef``              abstract: outline, pins with layers and antenna figures, obstructions on Metal1 to TopMetal1 outside the keep-out, supply straps as pins
``homespun_cal_slow.lib``         timing model, slow corner (1.08 V, 125 C), functional mode
``homespun_cal_typical.lib``      timing model, typical corner (1.2 V, 25 C)
``homespun_cal_fast.lib``         timing model, fast corner (1.32 V, -40 C)
``homespun_cal.v``                gate-level netlist without fill cells
``homespun_cal.pg.v``             the same with supply connections, for LVS
``homespun_cal.rcmax.spef``       parasitics with maximum RC, for the slow corner
``homespun_cal.rcnom.spef``       nominal parasitics, for the typical corner
``homespun_cal.rcmin.spef``       parasitics with minimum RC, for the fast corner
``homespun_cal.func.sdc``         functional mode, standalone, 120 MHz grade
``homespun_cal.shift.sdc``        scan shift, standalone, 120 MHz grade
``homespun_cal_150.func.sdc``     functional mode, standalone, 150 MHz grade (``clk_core`` at 6.666 ns)
``homespun_cal_150.shift.sdc``    scan shift, standalone, 150 MHz grade
``model_check.rpt``               the comparison of the timing models with the flat block
================================  ==============================================================================

The parasitics are extracted with the kit's nominal rules and the via resistances of its technology LEF, as sign-off extracts them, and the maximum and minimum sets scale every capacitance by 1.12 and 0.88. The SDC of the two grades come from the same constraints and differ only in the period of ``clk_core`` and the bounds of one core period. Each SDC is complete in itself: it sources no file, and every budget is a number. Its port budgets count from a named reference pin, the register whose clock arrival lies nearest the mean at all three corners, so it must be read with the block's netlist and parasitics. The netlist, GDS and parasitics are not committed.

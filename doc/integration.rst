Homespun-CAL integration
========================

Homespun-CAL is delivered to the chip as a hard block, ``homespun_cal``, laid out flat in IHP SG13G2 with 15 of the kit's single-port SRAMs and 33,340 logic cells (42,987 cells as placed, with buffers, clock cells, tie cells and 1,000 spare cells). It runs ``clk_core`` at 120 MHz, or at 150 MHz in the 150 MHz grade, and the register port on ``clk_reg`` at 30 MHz, asynchronous to each other. Both grades are the same layout, signed off at both periods, and differ for the chip only in the period of ``clk_core``, the inside budgets that follow from it and the bound on the resets (Homespun-CAL implementation plan, Speed grade: 150 MHz). Its ports and their behaviour are given in the Homespun-CAL interface document. This document gives what the chip needs to place, supply, clock, time and test the block, for the base and for its two revisions, the clip-handling revision and the clip-status revision.

The layout figures are those of release 1.6. Release 2.0's layouts and sign-off figures, at both grades, are in the record of sign-off run 43 and are not repeated here, and the views in ``handoff/`` are those of release 2.0's layout (run 42f3). They come from layout run 39, which built the base from a clean checkout, laid the clip-handling revision out on it, built the clip-status revision on that in metal alone, and wrote the hand-off views of all three. Two changes of run 38 reach the base. While it is routed, Metal2 is also closed over each spare flip-flop's output outside a band that its scan chain's via fills, so no clock wire crosses one, and the routed spare report finds 18 of the 18 flip-flops that the register file's cluster needs. The routed clock stage then repairs setup on the extracted routes to a margin of 1.1 ns, which added 784 buffers and resized 1,169 cells in layout run 39. The sign-off figures come from sign-off run 40, which rebuilt all three revisions from a clean checkout of release 1.6, byte for byte as in run 39 (final DEF and netlist), and signed them off. Each table names the run that made it.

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

Nothing is drawn on TopMetal2 or its via. The GDS check of the hand-off confirms this, and a clear keep-out on all 35 layers, for all three revisions of layout run 39, and again for all three in sign-off run 40.

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the block from its edge: horizontal Metal3 on the west and east edges, vertical Metal2 on the south edge. The north edge has no pin. The capture ports lie on the west edge, the weight port on the east edge, and the register port, clocks, resets and scan on the south edge. Every pin carries the antenna figures of the block's side of its net (gate area of the input buffer, diffusion area of the output driver, metal areas) in the LEF.

The tables below are generated from the committed abstract of the base revision by ``make pin-table``. Pin positions are the centres along the edge. Layout run 39 keeps the pins and straps of release 1.4 (layout run 32g), which differ from those of release 1.3. Against release 1.5 only the antenna figures of the abstract changed, because the block's side of each net was routed again, so the chip must take them from the abstract of release 1.6. The edges, layers and pin widths are unchanged.

.. include:: integration_pins.rst

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner), and ground ``VSS``. Its supply pins are its TopMetal1 straps, listed above: 4 um wide, vertical, with a ``VDD`` strap every 100 um from x = 32.68 um and a ``VSS`` strap 50 um east of each. The straps under the keep-out stop at y = 1022.74 um, and short straps stand in the channels between the reference banks. The SRAMs' array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block.

The chip's grid must connect to every strap from TopMetal2, with TopVia2 arrays where its straps cross them. The drop inside the block was computed with every strap held at the supply, so a strap left unconnected or fed from one end only is not covered by it. Crossings at most 200 um apart along each strap keep the drop along TopMetal1 itself under 0.2 mV. At 171 mW (the upper figure of the Homespun-CAL implementation plan, section Power grid) the 15 full-height ``VDD`` straps alone would carry about 10 mA each, or 6.7 uA/um, and a 4 um strap of 5.3 mohm/um drops i r L^2 / 8 = 0.18 mV between crossings 200 um apart.

==========================  ==========================  ======================  ======================
figure                      base                        clip-handling revision  clip-status revision
==========================  ==========================  ======================  ======================
static drop, ``VDD``        1.328 mV (0.111% of 1.2 V)  1.337 mV (0.111%)       1.338 mV (0.112%)
static drop, ``VSS``        0.718 mV (0.060%)           0.718 mV (0.060%)       0.718 mV (0.060%)
limit, each rail            3%                          3%                      3%
power on the workload run   15.25 mW                    15.38 mW                15.41 mW
==========================  ==========================  ======================  ======================

The drop and the power are those of sign-off run 40, the power at the typical corner. Of the 15.25 mW of the base, the clock tree takes 4.30, the flip-flops 7.78, the logic 2.44 and the SRAMs 0.73 mW. The SRAM figure reads each access from the separate duties of the macro's enables and is low (run 21 record, Power by group). Counted access by access, the SRAMs take 5.18 mW of the layout tool's report of the same run, which then gives the base 16.83 mW, 5.30 mW while codes and weights load, 30.8 to 30.9 mW in each pass and 5.20 mW in the tail (``make power-report`` in sign-off run 40). The limit is that of the specification.

The chip's own drop to the block's straps adds to the block's, and both must stay within the chip's 3% budget.

Clocks
------

Both clock pins are on the south edge. The block's clock trees start at its pins, so the chip's tree must treat each clock pin as a sink with the insertion delay below. The port budgets count from the mean arrival at the block's registers (see Port timing), so that is the figure to balance against the chip's registers. Each SRAM clock pin leads the mean arrival of the registers that drive and capture its data by 0.635 to 0.775 ns at the slow corner, within the window of the Homespun-CAL implementation plan (section SRAM timing). This is inside the block and needs nothing from the chip.

==========  =======  ============  ===============  ===========  =============
clock       corner   mean arrival  latest register  latest SRAM  register skew
                     (ns)          (ns)             pin (ns)     (ns)
==========  =======  ============  ===============  ===========  =============
clk_core    slow     1.644         1.870            1.140        0.249
clk_core    typical  1.048         1.212            0.742        0.178
clk_core    fast     0.707         0.840            0.516        0.153
clk_reg     slow     0.679         0.754                         0.063
clk_reg     typical  0.427         0.474                         0.040
clk_reg     fast     0.288         0.319                         0.026
==========  =======  ============  ===============  ===========  =============

The figures are those of the base, with the 5% derates and an ``sg13g2_buf_4`` driving the pin. The mean arrival is that of sign-off run 40. The other columns come from the clock reports of the layout checks on layout run 39, which met every target in all six scenes and found no tree cell without load. The 48 spare flip-flops are sinks of free-clock leaves and are counted with the registers, and one of them (``spare_g10_dff_0``) is the latest register at the slow and typical corners. Sign-off run 40 reports a clock skew of 0.237 ns for the base and for the clip-handling revision. In the clip-handling revision the mean arrival of ``clk_core`` is 1.646, 1.049 and 0.708 ns at the slow, typical and fast corners, up to 2 ps later than in the base (sign-off run 40). Its new clip flags are not the latest registers, and its latest register and register skew equal the base's at every corner (clock reports of its layout checks in run 40). Its SRAM pins arrive up to 3 ps later than the base's, and ``clk_reg`` is as in the base. The clip-status revision has the same tree, clock wires and sinks as the clip-handling revision. Its mean arrival of ``clk_core`` is 1.650, 1.052 and 0.710 ns (sign-off run 40), up to 7 ps later than in the base, and that of ``clk_reg`` lies within 1 ps of the base's. Sign-off reports its clock skew as 0.265 ns. The clock reports of its layout checks in run 40 give its latest register as 1.901, 1.231 and 0.852 ns and its register skew as 0.278, 0.196 and 0.162 ns, up to 31 ps later and 29 ps wider than in the clip-handling revision, and its SRAM pins arrive up to 2 ps later than those of the clip-handling revision. Its ``clk_reg`` figures lie within 1 ps of the base's.

The timing models give the clock tree paths without derates. At the slow corner, with a 0 ns transition on the pin, they run from 0.819 to 1.745 ns on ``clk_core`` and from 0.602 to 0.662 ns on ``clk_reg`` (rising edge, base of layout run 39), and count clock gates and SRAM clock pins as sinks. In the clip-handling revision the paths of ``clk_core`` run from 0.820 to 1.745 ns, and those of ``clk_reg`` are as in the base. In the clip-status revision the paths of ``clk_core`` run from 0.820 to 1.774 ns, and those of ``clk_reg`` lie within 2 ps of the base's. In the slow model of every revision ``clk_core`` has a pin capacitance of 9.7 fF and ``clk_reg`` 19.6 fF.

Port timing
-----------

The block was signed off with the following budgets and environment. An input budget is the time that the outside path takes after the clock edge, and an output budget the time that it needs before the next edge. Every budget counts from the mean clock arrival at the block's registers, so the chip must add the mean arrival of the table above to have them at the clock pin. For example, a capture input may arrive up to 3.3 + 1.644 = 4.944 ns after the ``clk_core`` edge at the block's pin at the slow corner.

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

Counted from the block's clock pin, every functional input must be held for some time after the clock edge, because the inputs reach their flip-flops through short paths while the clock reaches those flip-flops late. The capture inputs need the longest hold, and ``wgt_ready`` comes second. It reaches the load enables of the weight output register and the skid buffer through two levels of ``sg13g2_buf_4`` (Homespun-CAL timing constraints, section Port budgets). The table gives the largest time of each group in the flat block of layout run 39, first without a driver and then behind an ``sg13g2_buf_4``.

=========================================  ========  ============  ============  ============
ports (worst port without a driver)        clock     slow (ns)     typical (ns)  fast (ns)
=========================================  ========  ============  ============  ============
capture inputs (``cap0_tvalid``)           clk_core  1.29 / 1.25   0.83 / 0.81   0.57 / 0.57
``wgt_ready``                              clk_core  0.88 / 0.89   0.61 / 0.60   0.45 / 0.45
register port inputs (``reg_wdata[26]``)   clk_reg   0.29 / 0.32   0.20 / 0.22   0.16 / 0.17
=========================================  ========  ============  ============  ============

In the clip-handling revision the capture inputs need 1.31 / 1.27 ns at the slow corner, 0.84 / 0.82 ns at typical and 0.58 / 0.57 ns at fast, and the other inputs lie within 1 ps of the base's. In the clip-status revision the capture inputs need 1.32 / 1.29, 0.85 / 0.83 and 0.59 / 0.58 ns and ``wgt_ready`` 0.89 / 0.89, 0.61 / 0.61 and 0.45 / 0.45 ns at the slow, typical and fast corners, and the register port inputs lie within 2 ps of the base's. Every time in the table is shorter than the mean arrival of its clock at the same corner. The minimum budgets of 0.0 ns, which count from the mean arrival, therefore cover them, and sign-off run 40 met those budgets on all three revisions.

Timing models
~~~~~~~~~~~~~

Each revision has a Liberty model for the slow, typical and fast corners, each written in a session that read only that corner, for the functional mode and from the block's SDC without its driving cell. The models were generated with the cell and SRAM Liberty that the sign-off reads (Homespun-CAL implementation plan, section Timing views).

The model's setup and hold checks include the block's 5% derates, and its delays (clock to output, clock tree paths) do not. The chip must derate the model's delays as it derates its own cells. The models are written from the constraints of the 120 MHz grade, so the reset pins carry only the 8.333 ns bound, which the model holds as a setup check against ``clk_core``, and the scan and test pins have no arcs in the functional model.

The models were checked against the flat block in OpenSTA, with the netlist and SPEF of the same revision: the model in a top of its own and the flat block, the same port budgets counted from the clock pins, and the worst slack compared port by port at each corner, with no input driver and with ``sg13g2_buf_4`` on every input. A difference is the model's slack less the block's, over the 195 ports that are timed in the functional mode (resets apart).

=======  ================  ================  ================  ================
corner   setup, no driver  hold, no driver   setup, driven     hold, driven
=======  ================  ================  ================  ================
slow     -0.001 to +0.001  -0.029 to +0.001  -0.004 to +0.003  -0.019 to +0.003
typical  -0.001 to +0.001  -0.019 to +0.001  -0.003 to +0.002  -0.019 to +0.002
fast     -0.001 to +0.000  -0.015 to +0.000  -0.002 to +0.002  -0.015 to +0.002
=======  ================  ================  ================  ================

Differences are in ns, for the base of layout run 39. Those of the two revisions agree with them within 1 ps. Without a driver the model reads every port but one within 2 ps of the flat block. The exception is the hold of ``wgt_ready``, which the model reads 29, 19 and 15 ps pessimistic at the slow, typical and fast corners in every revision, where the models of release 1.4 agreed within 1 ps. A chip that times that port from the model therefore sees it needing up to 29 ps more hold than the block does. Behind a driver the model reads up to 3 ps optimistic, because the driver sees the clock pin's wire as one capacitance and is slower there than on the distributed wire. The chip must keep 10 ps of margin on these checks at the block's ports. The check accepts a model that is at most 5 ps optimistic without a driver, 15 ps with one, and 50 ps pessimistic, and the models of all three revisions passed all 2,340 comparisons.

The check and the models of release 1.6 were also held to the port slacks of sign-off run 40, with an ``sg13g2_buf_4`` on every input (``make handoff-signoff-compare``, run in the clone of run 40 after it), and passed on all three revisions, 2,346 of 2,346 items on each. The sign-off gives a setup and a hold slack for every input that the check times, so every port is compared at every corner. The models read from 19 ps pessimistic (the hold of ``wgt_ready``) to 3 ps optimistic against the sign-off, and the flat block of the check equals the sign-off within 1 ps.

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
0                     clk_core  300    309            309
1                     clk_core  295    302            302
2                     clk_core  298    298            298
3                     clk_core  293    294            294
4, 6 to 9, 12         clk_core  295    295            295
5                     clk_core  294    294            294
10, 11                clk_core  304    304            304
13, 14                clk_core  296    296            296
15                    clk_reg   134    134            134
all 16                          4,584  4,601          4,601
====================  ========  =====  =============  ===========

Lengths are in flip-flops, from all three revisions of layout run 39, and every chain of each was shifted end to end in simulation on its final netlist (layout checks of run 40). The 48 spare flip-flops of the base are in the chains (Homespun-CAL implementation plan, section Spare cells), each behind the register nearest it, with D held low through a tie cell. The clip-handling revision's 17 new flip-flops join chains 0, 1 and 3 (Run 12: layout change of the clip-handling revision, section Clock leaves and scan chains). The clip-status revision adds no flip-flop to a chain. Its 18 new registers are spare flip-flops that the chains already held, which now take their data from the change instead of a tie cell. The test patterns of each revision must be generated from its own netlist.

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

- Metal fill. The block has no fill, and its density was not checked at sign-off (sign-off run 40, DRC without the density rules). The chip's fill must cover the block and its keep-out on every layer, and the chip's density check covers them.
- Antennas at the boundary. The block's own nets pass the antenna rules (sign-off run 40, 0 nets on all three revisions), which covers the wiring inside the block only. A chip net into a block input ends on the gate of that input's buffer, whose area the LEF gives, so the chip's antenna repair must read the LEF's antenna figures and the chip's antenna check must be run on the merged GDS.
- Supplies. Connect every TopMetal1 strap from TopMetal2 as described under Power.
- Clocks. Balance each clock pin with the mean arrival of the table under Clocks.
- Derates. Apply the chip's cell derates to the timing model's delays.
- Speed grade. Time the block with the SDC of the grade that the chip runs, ``homespun_cal_150.*.sdc`` at 150 MHz, and hold the resets to that grade's core period.
- Test. Hold ``scan_en`` and ``test_mode`` low in functional operation, and both resets released during shift.
- Revisions. Take every view of the delivered revision from its own hand-off set, and generate its test patterns from its own netlist. A chip that takes the clip-status revision in place of the clip-handling revision keeps its floorplan and routing at the block, because the outline, pins and abstract are the same, but must read the new netlist, parasitics and timing models, time the block's ports again and generate new patterns.

Revisions
---------

The clip-handling revision is made by a layout change on the routed base, in layout run 39 with the change script of release 1.4. Its outline, pins, power grid and clock tree are those of the base, and its abstract is the same as the base's apart from the note on its first line. Its netlist, parasitics, timing models and scan chains change.

The clip-status revision is made on the routed clip-handling revision by a change in metal alone (Homespun-CAL clip-status revision), in layout run 39. It rewires 142 of the base's spare cells: 18 flip-flops, 33 ``mux2_1``, 18 ``a22oi_1``, 59 ``buf_4``, 3 each of ``inv_1``, ``nand2_1`` and ``nor2_1``, 2 ``a21oi_1``, 2 ``and2_1`` and 1 ``or2_1``. The mapping estimates the load of every net that the change creates or extends against the slow corner's slew and capacitance limits and gives a net over them a spare ``buf_4``, which added 23 of those buffers in layout run 39, one of them on the read-data select of the register file's new registers. It reroutes 316 nets, 266 whose pins changed and 50 that gave way at the new pins, and leaves the wires of every other net as they were. No cell is added, removed, moved or resized, so its base layers, fill, clock tree and chain lengths are those of the clip-handling revision. Its abstract holds the same pins, antenna figures and obstructions as the other two, in another order. Its netlist, parasitics and timing models change. The chip must take every view of a revision from that revision's own set.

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
clock tree             as above                      17 more flip-flops on six         that of the clip-handling
                                                     existing ``clk_core`` leaves      revision, no new sink
cells as placed        42,987, with 1,000 spare      43,191 (204 added, none           43,191 (none added, removed,
                       cells                         removed, resized or moved)        resized or moved, 142 spare
                                                                                       cells rewired)
flip-flops             4,536, and 48 spare           4,553, and 48 spare               4,571, and 30 spare
                       flip-flops                    flip-flops                        flip-flops
scan chains            16                            16, chain 0 longer by 9, chain    16, as in the clip-handling
                                                     1 by 7 and chain 3 by 1           revision
latest register        1.870 ns (slow)               1.870 ns (slow)                   1.901 ns (slow)
hand-off views         built in runs 39 and 40       built in runs 39 and 40           built in runs 39 and 40
sign-off               run 40, open on its mutant    run 40, passed                    run 40, passed
                       check
=====================  ============================  ================================  ================================

Sign-off run 40 of the base is open on its mutant check alone, which caught 25 of 30 mutants where 26 are needed, and every other check passed (29 checks). Sign-off run 40 passed every check of the clip-handling revision (31 checks), and its mutant check caught 26 of 30. It passed every check of the clip-status revision as well (31 checks), whose mutant check also caught 26 of 30. Its electrical check, open in release 1.5, now passes with no slew, capacitance or fanout limit over at any corner. In sign-off run 37 two pins of one net broke the slew limit at the slow corner, on the read-data select of the register file's new registers, which a spare ``nor2_1`` by the register port's decode drove about 400 um to the cluster (2.61 ns at ``spare_regs_mux2_10/A1`` and 2.60 ns at ``spare_g11_nor2_0/Y``, against 2.507 ns). The mapping's load check now gives that net a spare ``buf_4`` beside its driver. The timing checks of the clip-status revision pass in sign-off run 40, with +1.062 ns of setup in the functional mode and +2.549 ns in scan shift at the slow corner (+1.050 and +2.664 ns in release 1.5, sign-off run 37).

The final netlist of each revision is proved equal to its own RTL by the equivalence check, ``make final-equivalence`` for the base (one of the layout checks of ``make signoff-checks``), ``make eco-equivalence`` for the clip-handling revision and ``make eco2-equivalence`` for the clip-status revision. The proof holds ``scan_en`` at 0 and leaves ``scan_out`` out, compares every other output and every SRAM pin, and assumes no reset. Glitches on clocks and resets and the clock crossings are not covered by it. The proof of the base passed on layout run 39, and the proofs of all three passed in sign-off run 40, where ``make signoff`` runs those of the revisions after their sign-off (``make release-checks``). Sign-off run 40 proved the final netlists of all three revisions equal to their synthesized netlists at every output, register and SRAM input, and its comparison with the RTL proved every output and SRAM input and the next states of all registers but 443 of 4,536 in the base, 444 of 4,553 in the clip-handling revision and 445 of 4,571 in the clip-status revision. Those were compared in 64 random runs of 20,000 cycles without a difference.

Hand-off files
--------------

``make handoff`` writes the views of the base into ``build/handoff/homespun_cal/``, ``make handoff REVISION=homespun_cal_eco`` those of the clip-handling revision into ``build/handoff/homespun_cal_eco/`` and ``make handoff REVISION=homespun_cal_eco2`` those of the clip-status revision into ``build/handoff/homespun_cal_eco2/``, from the final database of each. ``make eco-signoff`` and ``make eco2-signoff`` build a revision's set before its sign-off. The sets of all three revisions were built from the layouts of run 39, and all three again in sign-off run 40. The abstract and the timing models are also committed in ``handoff/homespun_cal/``, ``handoff/homespun_cal_eco/`` and ``handoff/homespun_cal_eco2/``, where sign-off holds them equal to the ones built from the layout. Sign-off run 40 found them equal on all three revisions.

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

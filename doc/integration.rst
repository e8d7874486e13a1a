Homespun-CAL integration
========================

Homespun-CAL is delivered to the chip as a hard block, ``homespun_cal``, laid out flat in IHP SG13G2 with 15 of the kit's single-port SRAMs and 33,340 logic cells (41,968 cells as placed, with buffers, clock cells and tie cells). It runs ``clk_core`` at 120 MHz and the register port on ``clk_reg`` at 30 MHz, asynchronous to each other. Its ports and their behaviour are given in the Homespun-CAL interface document. This document gives what the chip needs to place, supply, clock, time and test the block, for the base revision and the clip-handling revision.

The figures are those of release 1.3. They come from layout run 26b (the routed base and the hand-off views built from it), layout run 27c (the clip-handling revision laid out on that base and its hand-off views) and sign-off run 28 of both revisions, as named with each table.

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

Nothing is drawn on TopMetal2 or its via. The GDS check of the hand-off confirms this, and a clear keep-out on all 35 layers, for the layouts of runs 26b and 27c.

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the block from its edge: horizontal Metal3 on the west and east edges, vertical Metal2 on the south edge. The north edge has no pin. The capture ports lie on the west edge, the weight port on the east edge, and the register port, clocks, resets and scan on the south edge. Every pin carries the antenna figures of the block's side of its net (gate area of the input buffer, diffusion area of the output driver, metal areas) in the LEF.

The tables below are generated from the committed abstract of the base revision by ``make pin-table``. Pin positions are the centres along the edge. Because the pins are placed from the netlist, which run 25 synthesized anew, their positions differ from those of release 1.2. The edges, layers and pin widths are unchanged.

.. include:: integration_pins.rst

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner), and ground ``VSS``. Its supply pins are its TopMetal1 straps, listed above: 4 um wide, vertical, with a ``VDD`` strap every 100 um from x = 32.68 um and a ``VSS`` strap 50 um east of each. The straps under the keep-out stop at y = 1022.74 um, and short straps stand in the channels between the reference banks. The SRAMs' array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block.

The chip's grid must connect to every strap from TopMetal2, with TopVia2 arrays where its straps cross them. The drop inside the block was computed with every strap held at the supply, so a strap left unconnected or fed from one end only is not covered by it. Crossings at most 200 um apart along each strap keep the drop along TopMetal1 itself under 0.2 mV. At 171 mW (the upper figure of the Homespun-CAL implementation plan, section Power grid) the 15 full-height ``VDD`` straps alone would carry about 10 mA each, or 6.7 uA/um, and a 4 um strap of 5.3 mohm/um drops i r L^2 / 8 = 0.18 mV between crossings 200 um apart.

==========================  ============================  ========================
figure                      base                          clip-handling revision
==========================  ============================  ========================
static drop, ``VDD``        0.634 mV (0.053% of 1.2 V)    0.634 mV (0.053%)
static drop, ``VSS``        0.737 mV (0.061%)             0.738 mV (0.062%)
limit, each rail            3%                            3%
power on the workload run   14.60 mW                      14.71 mW
==========================  ============================  ========================

The drop and the power are those of sign-off run 28, the power at the typical corner. Of the 14.60 mW of the base, the clock tree takes 3.96, the flip-flops 7.55, the logic 2.37 and the SRAMs 0.73 mW. The SRAM figure reads each access from the separate duties of the macro's enables and is low (run 21 record, Power by group). Counted access by access, the SRAM clock pins take about 4.5 mW more. ``make power-report`` on the base of run 26b gives 5.18 mW for the SRAMs counted that way, against 0.73 mW from the duties. The limit is that of the specification.

The chip's own drop to the block's straps adds to the block's, and both must stay within the chip's 3% budget.

Clocks
------

Both clock pins are on the south edge. The block's clock trees start at its pins, so the chip's tree must treat each clock pin as a sink with the insertion delay below. The port budgets count from the mean arrival at the block's registers (see Port timing), so that is the figure to balance against the chip's registers. Each SRAM clock pin leads the mean arrival of the registers that drive and capture its data by 0.652 to 0.778 ns at the slow corner, within the window of the Homespun-CAL implementation plan (section SRAM timing). This is inside the block and needs nothing from the chip.

==========  =======  ============  ===============  ===========  =============
clock       corner   mean arrival  latest register  latest SRAM  register skew
                     (ns)          (ns)             pin (ns)     (ns)
==========  =======  ============  ===============  ===========  =============
clk_core    slow     1.678         1.907            1.188        0.223
clk_core    typical  1.077         1.243            0.772        0.170
clk_core    fast     0.731         0.859            0.527        0.146
clk_reg     slow     0.683         0.746                         0.050
clk_reg     typical  0.427         0.470                         0.036
clk_reg     fast     0.288         0.317                         0.025
==========  =======  ============  ===============  ===========  =============

The figures are those of the base, layout run 26b, with the 5% derates and an ``sg13g2_buf_4`` driving the pin. The mean arrival is that of sign-off run 28, and the other columns come from the clock reports of the layout checks, which met every target in all six scenes and found no tree cell without load. Sign-off reports a clock skew of 0.212 ns for the base and 0.213 ns for the revision. In the clip-handling revision of run 27c the mean arrival of ``clk_core`` is 1.680, 1.078 and 0.731 ns at the slow, typical and fast corners, up to 2 ps later than in the base. Its latest register is 1.907, 1.243 and 0.859 ns, as in the base, and its register skew 0.224, 0.170 and 0.145 ns. Its SRAM pins arrive up to 5 ps later than the base's, and ``clk_reg`` is as in the base.

The timing models give the clock tree paths without derates. At the slow corner, with a 0 ns transition on the pin, they run from 0.885 to 1.779 ns on ``clk_core`` and from 0.590 to 0.638 ns on ``clk_reg`` (rising edge, base of run 26b, and within 2 ps of these in the revision), and count clock gates and SRAM clock pins as sinks. In the slow model ``clk_core`` has a pin capacitance of 10.0 fF and ``clk_reg`` 28.4 fF.

Port timing
-----------

The block was signed off with the following budgets and environment. An input budget is the time that the outside path takes after the clock edge, and an output budget the time that it needs before the next edge. Every budget counts from the mean clock arrival at the block's registers, so the chip must add the mean arrival of the table above to have them at the clock pin. For example, a capture input may arrive up to 3.3 + 1.678 = 4.978 ns after the ``clk_core`` edge at the block's pin at the slow corner.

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

The resets have no budget. Each is bounded to 8.333 ns from its pin to the flip-flops that it clears inside the block, with no hold check.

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

Counted from the block's clock pin, every functional input must be held for some time after the clock edge. The hold repair no longer pads the port paths against a clock latency that it read as zero (run 25 record), so the inputs reach their flip-flops through short paths while the clock reaches those flip-flops late. The capture inputs now need the longest hold, and ``wgt_ready``, which drives the load enable of the weight output register directly, comes second. The table gives the largest time of each group in the flat block of layout run 26b, first without a driver and then behind an ``sg13g2_buf_4``.

=========================================  ========  ============  ============  ============
ports (worst port)                         clock     slow (ns)     typical (ns)  fast (ns)
=========================================  ========  ============  ============  ============
capture inputs (``cap0_tlast``)            clk_core  1.14 / 1.09   0.76 / 0.74   0.53 / 0.52
``wgt_ready``                              clk_core  0.74 / 0.75   0.55 / 0.55   0.42 / 0.42
register port inputs (``reg_wdata[20]``)   clk_reg   0.25 / 0.27   0.18 / 0.19   0.14 / 0.15
=========================================  ========  ============  ============  ============

In the clip-handling revision of run 27c the capture inputs need 1.15 / 1.10 ns at the slow corner and the same as the base at the others, and the other inputs are as in the base. Every time in the table is shorter than the mean arrival of its clock at the same corner. The minimum budgets of 0.0 ns, which count from the mean arrival, therefore cover them, and sign-off run 28 met those budgets on both revisions.

Timing models
~~~~~~~~~~~~~

Each revision has a Liberty model for the slow, typical and fast corners, each written in a session that read only that corner, for the functional mode and from the block's SDC without its driving cell. The models were generated with the cell and SRAM Liberty that the sign-off reads (Homespun-CAL implementation plan, section Timing views).

The model's setup and hold checks include the block's 5% derates, and its delays (clock to output, clock tree paths) do not. The chip must derate the model's delays as it derates its own cells. The reset pins carry only the 8.333 ns bound, which the model holds as a setup check against ``clk_core``, and the scan and test pins have no arcs in the functional model.

The models were checked against the flat block in OpenSTA, with the netlist and SPEF of the same revision: the model in a top of its own and the flat block, the same port budgets counted from the clock pins, and the worst slack compared port by port at each corner, with no input driver and with ``sg13g2_buf_4`` on every input. A difference is the model's slack less the block's, over the 195 ports that are timed in the functional mode (resets apart).

=======  ================  ================  ================  ================
corner   setup, no driver  hold, no driver   setup, driven     hold, driven
=======  ================  ================  ================  ================
slow     -0.001 to +0.000  -0.027 to +0.001  -0.005 to +0.004  -0.027 to +0.004
typical  -0.001 to +0.001  -0.017 to +0.001  -0.004 to +0.003  -0.018 to +0.003
fast     -0.001 to +0.000  -0.013 to +0.000  -0.003 to +0.002  -0.013 to +0.002
=======  ================  ================  ================  ================

Differences are in ns, for the base of layout run 26b. Those of the clip-handling revision of run 27c agree with them within 1 ps. The lower end of each hold column is ``wgt_ready``, which the model reads 13 to 27 ps pessimistic. The cause of this was not traced, and every other port reads within 5 ps. Behind a driver the model reads up to 4 ps optimistic, because the driver sees the clock pin's wire as one capacitance and is slower there than on the distributed wire. The chip must keep 10 ps of margin on these checks at the block's ports. The check accepts a model that is at most 5 ps optimistic without a driver, 15 ps with one, and 50 ps pessimistic, and the models of both revisions passed all 2,340 comparisons.

The check and the models were also held to the port slacks of sign-off run 28, with an ``sg13g2_buf_4`` on every input (``make handoff-signoff-compare``). On every port but ``wgt_ready`` the models read from 5 ps pessimistic to 4 ps optimistic against the sign-off, and the flat block of the check equals the sign-off within 1 ps. The sign-off gives no hold slack for ``cap1_tvalid`` of the base, nor for that of the revision at the fast corner, so that port's hold is not compared there.

The comparison fails on the hold of ``wgt_ready`` at the slow and typical corners of both revisions (2,336 of 2,340 items passed on the base, 2,340 of 2,344 on the revision). The sign-off lists the worst path of each endpoint. The worst hold path from ``wgt_ready`` ends at ``u_renorm.wgt_data[27]``, where the sign-off, counting the budget from its reference pin, finds a worse path from a register of the skid buffer. It therefore times ``wgt_ready`` only into lesser endpoints such as ``u_renorm.wgt_valid``, and its figure lies 61 ps (slow) and 55 ps (typical) above the check's, beyond the 50 ps that the comparison accepts. Into ``u_renorm.wgt_valid`` the flat block equals the sign-off (-0.687 ns at the clock pin, slow corner). The worst hold of ``wgt_ready`` is therefore not confirmed against the sign-off at these two corners.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own clock, inside the block. The chip needs no timing on them beyond their minimum length, and must hold both released during scan shift.

==============  ============  ==============================
reset           clock         minimum length
==============  ============  ==============================
``rst_core_n``  ``clk_core``  4 cycles (33.4 ns at 120 MHz)
``rst_reg_n``   ``clk_reg``   4 cycles (133.4 ns at 30 MHz)
==============  ============  ==============================

Scan
----

Scan is full, with 16 chains of the block's flip-flops stitched by placement. Chains 0 to 14 hold ``clk_core`` flip-flops and chain 15 the ``clk_reg`` flip-flops, so no chain crosses a clock. ``test_mode`` high bypasses the reset synchronizers and opens the clock gates, and ``scan_en`` high shifts every chain by one flip-flop on each rising edge of its clock. The tester shifts at 25 MHz on both clocks. ``scan_out[k]`` is low while ``test_mode`` is low, and both must be low in functional operation.

====================  ========  =====  =============
chains                clock     base   clip-handling
====================  ========  =====  =============
0                     clk_core  293    304
1                     clk_core  293    298
2                     clk_core  294    295
3, 5, 7, 9, 11, 13    clk_core  293    293
4, 6, 8, 10, 12, 14   clk_core  294    294
15                    clk_reg   134    134
all 16                          4,536  4,553
====================  ========  =====  =============

Lengths are in flip-flops, from the base of layout run 26b and the revision of run 27c, and every chain of each was shifted end to end in simulation on its final netlist. The revision's 17 new flip-flops join chains 0 to 2 (Run 12: layout change of the clip-handling revision, section Clock leaves and scan chains), so its test patterns must be generated from its own netlist.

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

- Metal fill. The block has no fill, and its density was not checked at sign-off (sign-off run 28, DRC without the density rules). The chip's fill must cover the block and its keep-out on every layer, and the chip's density check covers them.
- Antennas at the boundary. The block's own nets pass the antenna rules (sign-off run 28, 0 nets on both revisions), which covers the wiring inside the block only. A chip net into a block input ends on the gate of that input's buffer, whose area the LEF gives, so the chip's antenna repair must read the LEF's antenna figures and the chip's antenna check must be run on the merged GDS.
- Supplies. Connect every TopMetal1 strap from TopMetal2 as described under Power.
- Clocks. Balance each clock pin with the mean arrival of the table under Clocks.
- Derates. Apply the chip's cell derates to the timing model's delays.
- Test. Hold ``scan_en`` and ``test_mode`` low in functional operation, and both resets released during shift.

Revisions
---------

The clip-handling revision is made by a layout change on the routed base of layout run 26b, in layout run 27c. Its outline, pins, power grid and clock tree are those of the base, and its abstract is the same as the base's apart from the note on its first line. Its netlist, parasitics, timing models and scan chains change, and the chip must take all of its views from the revision's own set.

=====================  ============================  ================================================================
item                   base                          clip-handling revision
=====================  ============================  ================================================================
function               as specified                  estimates of a clipped capture subband are not written (Homespun-CAL clip-handling revision)
ports and registers    as specified                  unchanged
outline, pins, grid    as above                      unchanged, frozen by its sign-off
clock tree             as above                      unchanged, with 17 more flip-flops on eight existing ``clk_core`` leaves
cells as placed        41,968                        42,176 (208 added, none removed, resized or moved)
flip-flops             4,536                         4,553
scan chains            16                            16, chain 0 longer by 11, chain 1 by 5 and chain 2 by 1
clock insertion        1.907 ns (slow)               1.907 ns (slow)
hand-off views         built (layout run 26b)        built (layout run 27c)
sign-off, run 28       open on its mutant check      passed
=====================  ============================  ================================================================

Sign-off run 28 passed every check of the revision. That of the base is open on its mutant check alone, which caught 25 of 30 mutants where 26 are needed, and every other check of the base passed.

The final netlist of each revision is proved equal to its own RTL by the equivalence check, ``make final-equivalence`` for the base (one of the layout checks of ``make signoff-checks``) and ``make eco-equivalence`` for the revision, and both proofs passed on the layouts of runs 26b and 27c. The proof holds ``scan_en`` at 0 and leaves ``scan_out`` out, compares every other output and every SRAM pin, and assumes no reset. Glitches on clocks and resets and the clock crossings are not covered by it.

Hand-off files
--------------

``make handoff`` writes the views of the base into ``build/handoff/homespun_cal/``, and ``make handoff REVISION=homespun_cal_eco`` those of the clip-handling revision into ``build/handoff/homespun_cal_eco/``, from the final database of each. ``make eco-signoff`` builds the revision's set before its sign-off. Both sets have been built from the layouts of runs 26b and 27c. The abstract and the timing models are also committed in ``handoff/homespun_cal/`` (and ``handoff/homespun_cal_eco/``), where sign-off holds them equal to the ones built from the layout.

============================  ==============================================================================
file                          content
============================  ==============================================================================
``homespun_cal.gds``          layout merged with the kit's cell and SRAM layouts, nothing on TopMetal2
``homespun_cal.lef``          abstract: outline, pins with layers and antenna figures, obstructions on Metal1 to TopMetal1 outside the keep-out, supply straps as pins
``homespun_cal_slow.lib``     timing model, slow corner (1.08 V, 125 C), functional mode
``homespun_cal_typical.lib``  timing model, typical corner (1.2 V, 25 C)
``homespun_cal_fast.lib``     timing model, fast corner (1.32 V, -40 C)
``homespun_cal.v``            gate-level netlist without fill cells
``homespun_cal.pg.v``         the same with supply connections, for LVS
``homespun_cal.rcmax.spef``   parasitics with maximum RC, for the slow corner
``homespun_cal.rcnom.spef``   nominal parasitics, for the typical corner
``homespun_cal.rcmin.spef``   parasitics with minimum RC, for the fast corner
``homespun_cal.func.sdc``     functional mode, standalone
``homespun_cal.shift.sdc``    scan shift, standalone
``model_check.rpt``           the comparison of the timing models with the flat block
============================  ==============================================================================

The parasitics are extracted with the kit's nominal rules and the via resistances of its technology LEF, as sign-off extracts them, and the maximum and minimum sets scale every capacitance by 1.12 and 0.88. Each SDC is complete in itself: it sources no file, and every budget is a number. Its port budgets count from a named reference pin, the register whose clock arrival lies nearest the mean at all three corners, so it must be read with the block's netlist and parasitics. The netlist, GDS and parasitics are not committed.

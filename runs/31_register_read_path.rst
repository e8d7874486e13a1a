Run 31: the register read path beside its mux
=============================================

The worst path of the shift mode at the slow corner is the bound of one core
period (``set_max_delay 8.333 -ignore_clock_latency``, Timing constraints,
section Register crossing) from the held register address
``u_bridge.held_addr`` through the address decode and the read mux of the
register file to ``u_regs.access_rdata[1]``. It had +3.456 ns in the base of
release 1.2 (the mode's worst then was +3.104 ns, at ``u_regs.irq_level``)
and +1.381 ns in release 1.3 (runs 23, 26b and 28). The clip-status revision
will add the decode of 0x009 to it. The functional mode times the same bound
with the same slack, and its worst path lies elsewhere. The shift mode keeps
the bound on purpose, because the scan flops' checks on their data pins do
not depend on the scan enable, and that has not changed since release 1.2.

Cause
-----

The cells of the path are the same in both releases, an address decode, the
read mux of five gates and a final ``sg13g2_a21o_1`` before the flop. The
release 1.3 change of the SRAM wrappers did not touch them, no hold buffer or
delay cell lies on the path, and the constraints are those of release 1.2.
What moved are the 32 read-data flops ``access_rdata``:

=================================  ====================  =====================
figure (slow corner)               run 23 (release 1.2)  run 26b (release 1.3)
=================================  ====================  =====================
read-data flops, mean place (um)   1523, 431             1363, 138
address decode into the mux (ns)   1.25                  1.08
its wire, routed / half-perimeter  789 / 315 um          853 / 311 um
mux output to the flop (ns)        0.32                  2.27, through a buf_1
its wire, routed / half-perimeter  57 / 54 um            1,276 / 352 um
path to access_rdata[1] (ns)       4.565, slack +3.456   6.625, slack +1.381
=================================  ====================  =====================

The bridge and its held registers sit in the south strip, by the register
port's pins, and the read mux in the lane channel over reference bank 7,
among the window data that it selects. In release 1.2 the read-data flops
were placed with the mux, so only the address crossed the lower row of
reference banks. In release 1.3 placement put them by the bridge, beside
``held_rdata``, which each of them feeds, so the path crosses the row twice.
Each flop has one net to its mux and one to the bridge, and placement has no
reason to prefer either side: with the tie-high cell of the registers without
reset split into one cell a pin, the first placement of release 1.2 also put
24 of the 32 flops by the bridge. In release 1.2 the shared tie cell lay
north and held them there. Timing-driven placement saw no reason either,
because the read-data ends had 3.2 to 3.4 ns of slack on placement
estimates.

The router then sent both crossings round the row (Homespun-CAL
implementation plan, Routing), since it gives the detours to nets with
slack, and the mux output, an ``sg13g2_a221oi_1``, drove 624 um of wire to the
buffer and the buffer 652 um to the flop's gate, at a slew of 1.79 ns. The
repairs, which take setup only to a margin of 0, had nothing to do at
+1.381 ns.

Fix
---

The floorplan holds the read-data flops in a placement region of 120 x 30 um
in the lane channel, over the west end of reference bank 7 (Homespun-CAL
implementation plan, Floorplan). The read mux stays where placement puts it,
beside them, and the data go down to ``held_rdata`` on a path of a whole core
period. The swap to scan flops now keeps a flop's region. The bound itself is
left as it is. A held field has at least two core periods, and the second is
the constraints' margin for the crossing (Timing constraints, section
Register crossing), which a looser bound would spend.

Three boxes were tried, all 30 um high over the lower row:

===================================  ===========  ========  ========  =========  ========================
box, x (um)                          ``[1]``      worst of  shift     func       SRAM clock leads
                                                  the 32    worst     worst
===================================  ===========  ========  ========  =========  ========================
1304.7 to 1424.7                     +2.797       +2.699    +2.452    +1.005     bank 5 at 0.453 ns
1284.7 to 1444.7                     +2.777       +2.645    +2.147    +1.035     in the window
1344.7 to 1464.7 (kept)              +3.534       +3.309    +3.112    +0.955     in the window
===================================  ===========  ========  ========  =========  ========================

The first two left the shift mode's worst on the raw core reset, which
reaches every flip-flop through the bypass in that mode (bound of 8.333 ns
from ``rst_core_n``, +2.583 ns in run 26b), into the capture unit and the
solver. The first also left reference bank 5 with a clock lead of 0.569 ns
on the extraction, which the routed clock stage's resizing then took to
0.453 ns. These follow from the new placement of the whole block, not from
the region.

Results
-------

Run 31 is ``make gds`` from the synthesized netlist of run 26b with the
region and the hold repair of run 30, on four threads. It repeats the trial
of the kept box byte for byte. Sign-off figures come from the sign-off's
timing checks (``--only timing``), which passed 8 of 8, and the clock figures
from ``make check-clock``, which met every target in six scenes:

==========================================  ======================  ======================
figure (ns)                                 run 26b                 run 31
==========================================  ======================  ======================
``held_addr`` to ``access_rdata[1]``, slow  +1.381                  +3.534
worst of the 32 read-data ends, slow        +1.381                  +3.309
setup, shift, slow / typical / fast         +1.382 / +4.291 /       +3.112 / +5.303 /
                                            +5.874                  +6.428
setup, func, slow / typical / fast          +0.971 / +2.232 /       +0.956 / +2.300 /
                                            +2.820                  +2.895
hold, slow / typical / fast (both modes)    +0.304 / +0.202 /       +0.295 / +0.174 /
                                            +0.120                  +0.100
``access_rdata`` to ``held_rdata``, func    (not measured)          +6.270
hold repair on the extraction: ends under   11, 555 / 82            34, 35 / 6
the margin, buffers / resized cells
clock insertion / skew / SRAM leads, slow   1.907 / 0.223 /         1.875 / 0.216 /
                                            0.652 to 0.778          0.645 to 0.779
design area, final (um2)                    1,600,017               1,598,097
router violations                           0                       0
==========================================  ======================  ======================

The worst path of the shift mode is now the same bound from the held address
into ``u_regs.access_done`` (+3.112 ns), whose flop also sits by the bridge:
its last gate, an ``sg13g2_a21oi_1``, takes 1.52 ns to drive 0.112 pF down
to it. The worst functional path is still the CORDIC's adder in the solver.
The floorplan and GDS checks of the project passed on the final layout.

The clip-handling revision was laid out on this base with ``make
eco-layout``: 200 cells added and none moved, with +0.940 ns of setup and
+0.096 ns of hold in the flow's reports and +3.112 ns in the shift mode.

Not checked
-----------

- The rest of the sign-off (DRC, LVS, power, IR drop, equivalence and the
  others) and the project's other layout checks were not run on this layout,
  nor any check of the revision beyond its flow reports.
- The committed hand-off views were not made again, and no longer match the
  layout.
- The decode of 0x009 was not added, so what it costs on this path is not
  known. The path keeps 3.3 ns.
- The box is fixed against the macros, not the mux. If placement moves the
  read mux, the box has to follow it.
- The three boxes show how far the block's other bounds move with placement
  alone: the raw core reset in the shift mode from +2.15 to +3.28 ns, and one
  SRAM clock lead out of its window. Neither was traced further.
- ``access_done`` has the same shape as the read-data flops had, and was left
  as it is at +3.112 ns.

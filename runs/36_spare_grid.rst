Run 36: spare cells on a grid
=============================

Run 36 rebuilds the base from synthesis with the spares of the revised plan
(implementation plan, Spare cells): groups on a 9 x 6 grid at a 250 um pitch,
fixed groups in the capture and estimate channels, groups added at far
logic, buffer clusters at the hot spots and spare flip-flops on the core
reset. Synthesis is unchanged, so the logic cells stay at 33,340. Release
1.4's fixes stay: the hold repair on extracted routes pads only ends under
their margin, the ``access_rdata`` registers keep their region, ``wgt_ready``
keeps its buffer tree and the routed clock stage resizes only trim cells.
Each sub-run changed one thing for a cause that the one before showed, and
all ran on six threads.

Placement of the groups
-----------------------

Run 36a kept every site that moved off a macro, which gave 55 groups and
1,073 cells, over both budgets, with two groups 23 um apart in port 1's
capture channel. A moved site is now dropped where a group already stands
within a pitch of its new place (48 groups, 953 cells). The spare report of
the new plan failed that placement 22 times: cells 0.1 to 2.6 um beyond
250 um of a gate, where legalization had moved the groups' cells, and too
few ``buf_4`` along the south edge, by the correction memory and at the
renormalizer's output.

Runs 36b and 36c took the rest in turn. The groups' cells go onto legal
sites as FIRM cells, so that the logic moves around them, and the reach is
planned with each gate where it stands in its group's rows; a uniform margin
instead took 53 groups at 8 um, 51 at 6 um and still missed by 1 to 3 um at
4 um. The gates and the delay cell fill the middle row, an added group goes
to the uncovered point that covers most others, a cell straight below a
bottom-row site gets a cluster of four ``buf_4``, and a hot spot's cluster
grows until 20 ``buf_4`` lie within 350 um. The macros' connected pins
count as logic, because design repair puts buffers beside them after the
spares are in. The placed base then passed the report with 50 groups and
1,000 cells, and the reset of a spare flip-flop is the net of the nearest
core register (U4).

Spares under clock wires
------------------------

The routed base of run 36b had 15 spares whose outputs lay under clock
wires on Metal2 (``make spare-report-routed``), which took a nand2 and an
a21oi out of reach for 78 and 42 cells, two of the register file's a22oi
and a ``buf_4`` of the renormalizer's hot spot::

  routed: 15 spares with the output under a clock wire taken out (spare_g13_nor2_0, ...)
  FAIL cluster: 18 free a22oi within 50 um of u_regs.access_rdata*, 20 needed

The wires were pin access of clock sinks nearby, up to 12 um long, and
longer Metal2 runs of leaf nets in the channels. Empty rows around each
group (run 36c) left 7. From run 36d Metal2 is closed over every open spare
output while the base is routed and opened again before the final
database. Over the whole pin box, the closure also covered inputs inside the
output's outline (the ``nand2_1`` output box holds its A pin), and the
detailed route left 594 violations, spare tie nets against the closures,
which the runs up to 36g did not read. From run 36h the closure covers the
output's own shapes, and the routed base has no violation and no spare under
a clock wire.

Clock tree
----------

With the spare flip-flops alone at their groups' points the tree came out
late. Run 36a's routed clock stage found the latest register at 2.134 ns
and then stopped on a clock gate whose driver is itself a gate (the stage
now skips such a gate). Runs 36d and 36e found 2.050 and 2.054 ns, and in
run 36e the stage's gate raising moved a lane gate onto the root net and the
tree reached 2.426 ns. On run 36e's placement the tree builder gave 1.821
to 1.978 ns with the 44 spare flip-flops as sinks and 1.627 to 1.832 ns
without them. From run 36f each spare flip-flop stands beside the nearest
free-clock register within 60 um of its group, where the builder takes it
into a leaf that it builds anyway, and the builder gave 1.597 to 1.821 ns.
The skew bound stays at 0.12 ns: on run 36e's placement 0.05, 0.08 and 0.16
ns gave later trees (1.978 to 2.272 ns at the latest register, the builder's
figures), and the trunk keeps ``sg13g2_buf_8`` and ``sg13g2_buf_16``.

Run 36f left four SRAM leads 0.11 to 0.15 ns under the window (reference
banks 5 to 7 and the nominal-weight memory): the tree nets near the root
have room for one more load each, and earlier macros had taken it. A macro
may now share an earlier macro's strong cell through a trim cell of its own
(run 36g), and a trim on the global routes keeps a shared strong cell.

Resets of the spare flip-flops
------------------------------

The nearest core register's reset net was a tie in 32 of 44 cases in run
36h, because registers without a reset in the RTL have theirs tied through
buffer and inverter trees of their own, and the clip-status change retapped
14 of its 18 reset pins. Run 36i traced the source up through buffers, which
still took 31 tied nets, since those trees hold inverters; from run 36j it
is traced through inverters too, and all spare flip-flops lie on the core
reset's tree. The clip-status change keeps a used spare's reset net where
the net belongs to the tree of the register file's resets in the registers'
own sense, through buffers and an even count of inverters, and in run 36k it
kept all 18.

Room for the clip flags
-----------------------

On the base of run 36j the clip-handling revision missed setup by 2.230 ns
at the slow corner, on its flag logic::

  u_capture.g_port[0].sample_data[31]$_DFF_P_/Q  ->  u_capture.g_port[0].clipped[7]$_DFFE_PN0P_/D   -2.230 (VIOLATED)

No free-clock leaf with room lay within 130 um of port 0's flags, so the
flags took leaves 135 to 173 um from their logic, and design repair of the
long nets moved three of the new gates up to 380 um, because fill left it
no free site nearby. In release 1.4 the two spare flip-flops of the capture
group had made such a leaf. From run 36k the capture writers' hot-spot
clusters hold two spare flip-flops each (48 in all), and the revision met
setup with +0.939 ns.

Run 36j also left reference bank 0's lead at 0.592 ns, and run 36k
reference bank 5's at 0.913 ns, over the window with the slowest trim cell
of the list. From run 36l the slowest delay cell is among the trim cells.

Results
-------

RESULTS-TABLE

Not checked
-----------

The runs up to 36g were not read for router violations, so their timing
figures stand on routes with violations. The sign-off of the final base is
run 37.

Run 22: clock gating by the loads of each register group
========================================================

Run 21 found 1,915 of the base's 4,521 flip-flops on the free clock, most
of them holding their value in over 99% of their cycles (run 21, tables 9
and 10), and 80.7% of the clock group in the part of the tree that never
stops (run 21, table 7). Run 22 puts those groups behind gates of their own
and rebuilds the base from synthesis. Each gate's enable is true exactly
when its group loads: the existing load condition where the group has one
(the register file's configuration, counts, window fields and read data,
the correlator's code window and code read data, the lane results), and a
compare of the registers with their inputs where it has none (the SRAM
wrappers' address and write data, and their read data). Every macro pin and
every read word therefore takes the values of a free clock. The clock tree
was then built for a wider leaf slew with lighter roots. Each change was
judged at placement and at the clock tree stage before the layout was
routed.

Run 22a: one compare for all read data
--------------------------------------

The first RTL compared each wrapper's whole read word with the macro
output. Before any layout, a read-data gate enabled by a registered copy of
the read enable had been tried. It loads the same words in simulation, but
the equivalence proof against release 1.1 found a difference::

  FAIL  rtl gated  NOT-EQUIVALENT  3.9 s  held scan_en=0,test_mode=0
    the designs differ at reg_rdata[11] in frame 34; suspect cell u_capture.u_bank0.read_done

The window reads take the read data some cycles after the read, so release
1.1 relied on the macro holding its output, which the proof cannot assume
with the macro as a box. The compare gives an exact enable. Synthesis then
missed its own estimate, and the layout missed setup at the clock tree
stage on the estimate memory::

  [FLOW-040] the clock of 8.33 ns is missed by 0.37 ns
  [FLOW-046] the latest path runs from u_estimate/u_mem.u_sram/A_DOUT[51] to u_estimate/u_mem.u_read_gate.u_cell/GATE
  u_estimate       -0.142   -0.142      1  u_estimate.u_mem.u_read_gate.u_cell/GATE

The path is the macro's 6.84 ns read, six levels of compare logic (1.03 ns)
and the gate's setup of 0.23 ns, and the gate's clock arrives 0.20 ns before
the macro's, because the gate sits above its own subtree. The lead of the
SRAM clock, which the read data registers gain, is lost at the gate.

Run 22b: read data in words of 16 bits
--------------------------------------

Each read word of 16 bits has its own compare and gate, three levels of
logic. Synthesis missed its estimate by 0.06 ns, within the 3% that it
gives layouts, and the clock tree stage met setup with +0.106 ns. The first
form declared each word as a register of its own, and the proof against
release 1.1 found no relation between the renamed registers within its
budget::

  FAIL  rtl gated  INCONCLUSIVE  514.8 s  held scan_en=0,test_mode=0
    no answer within the budget: ... no relation between the registers was found

The words now write slices of the wrapper's ``read_data`` from plain
``always`` blocks, so the registers keep their names, and the proof ends
EQUIVALENT in 8.9 s (``make gating-proof``).

Clock tree variants on the placement of run 22b
-----------------------------------------------

The tree builder aims its leaves at the slew that it takes from the
library, 0.084 ns, and gives every subtree behind a gate a ``sg13g2_buf_16``
root. On run 22b that left leaves of three or four sinks, and 1,022 of the
tree's buffers lay behind gates. The variants below were built on the same
placement. Clock power is the clock group of the power report at the
typical corner with the report's default activity, which stands for a
comparison of trees and not for the workload. Latency is the tree builder's
own figure, free slots are those of the spare-leaf report beside the
estimate write enable, counted then with gated leaves included:

=======  ==========  ============  ==============  =======  ===========  ===============  =========  ==========
variant  leaf slew   leaf sinks    root            buffers  clock (mW)   latency (ns)     setup      free slots
=======  ==========  ============  ==============  =======  ===========  ===============  =========  ==========
A        0.084       6             buf_16          1,261    11.50
B        0.15        6             buf_16          1,224    9.39         1.753 to 2.042   +0.074     23
C        0.15        7             buf_16          1,070    9.30         1.858 to 2.121   -0.001     11
D        0.15        6             buf_8           1,155    9.04         1.777 to 1.968   +0.101     18
E        0.25        6             buf_8           1,185    8.70         1.866 to 2.127   +0.111     16
F        0.20        6             buf_4           1,154    8.66         2.077 to 2.293   +0.053     17
G        0.15        6             buf_8, trunk    1,156    9.33         1.527 to 1.790   +0.063     19
H        0.15        6             buf_16, trunk   1,166    9.86         1.656 to 1.924   +0.077     20
=======  ==========  ============  ==============  =======  ===========  ===============  =========  ==========

Variant A is the stock build of run 22b; its buffer count is that of run
22a, whose tree was built the same way. In variants G and H the trunk takes
``sg13g2_buf_8`` and ``sg13g2_buf_16`` and the leaves ``sg13g2_buf_2`` and
``sg13g2_buf_4``. The leaf slew took a fifth off the clock group. A wider
slew or a weaker root took a little more, but the latest register then came
past or close to the 2.0 ns insertion target, before the lead step and
routing add to it: in D the trunk's ``sg13g2_buf_8`` cells took 0.47 and
0.41 ns on its two longest wires. Seven sinks a leaf (C) saved 1% and left
11 free slots, under the 16 that the clip flags need. Variant G keeps the
leaf slew of 0.15 ns, six sinks and light roots, and puts the strong cells
in the trunk. It is the one taken, at 19% under the stock tree and with
0.21 ns of insertion to spare.

Run 22c: the base
-----------------

The final RTL with the tree of variant G, from synthesis to GDS:

============  ===========  ======  ==========
stage         setup WNS    hold    area (um2)
============  ===========  ======  ==========
placement     +0.140 / 0   -0.282
clock tree    +0.074 / 0   +0.100
final         +0.369 / 0   +0.045  1,618,916
============  ===========  ======  ==========

Synthesis gave 30,827 logic cells (30,029 in run 19c), the compares and
gates adding about 800. The tree has 1,142 buffers, 24 of them
``sg13g2_buf_16``, and its latency on the placement estimates was 1.460 to
1.769 ns. Global routing ended without overflow and detailed routing without
violations. The clock check of the routed tree meets every target in all
six scenes::

  func/slow      clk_core      1.858      1.148   0.255  0.619-0.777          8        0  0.141 (0.595)
  func/fast      clk_core      0.825      0.522   0.145  0.263-0.346          8        0  0.066 (0.380)

Against run 19c, insertion fell from 1.909 to 1.858 ns and skew rose from
0.184 to 0.255 ns, under its 0.3 ns target. Worst hold fell from +0.080 to
+0.045 ns, and worst setup from +0.952 to +0.369 ns, on the compare paths
behind the capture banks' reads and on the renormalizer's input from
``wgt_ready``.

The power report of run 21 on the final layout (``make power-report``) gives
the workload at the typical corner, in mW:

=============  ================  ================  ===============  ===============
group          run 19c, layout   run 22c, layout   run 19c,         run 22c,
               tool              tool              OpenROAD         OpenROAD
=============  ================  ================  ===============  ===============
clock          6.153             4.295             6.153            4.297
sequential     7.898             5.126             12.330           7.826
combinational  2.361             2.390             2.388            2.417
macro          0.755             0.768             0.747            0.747
total          17.167            12.580            21.618           15.285
=============  ================  ================  ===============  ===============

At the clock tree stage, on the placement estimates, the same command gave
15.364 mW in OpenROAD and 12.508 mW in the layout tool (21.763 and 17.162 for
run 19c, run 21 table 11), so the change was judged there before routing.
Behind the 60 gates lie 3,811 flip-flops, and 710 stay on the free clock
(1,915 in run 19c). The ungated tree fell from 462 cells and 4.968 mW to 241
cells and 2.822 mW, and the gated tree holds 914 cells with 1.338 mW. The
register loading, with the datapath idle, fell from 9.92 to 4.82 mW and each
pass from 27.6 to 23.7 mW, as the layout tool reports them.

The sign-off's power reads the flip-flops as OpenROAD does (run 21 record),
so its figure for run 22c should lie near 15.3 mW, against 22.03 mW for
run 19c. Sign-off run 23 gives it.

The free leaf slots beside the estimate write enable, counted now on leaves
of the free clock alone, are 5 on one leaf within 50 um (the write enable
register needs one), and beside the capture writer 98 on 25 leaves. The
clip flags sit where the change script places them, by their logic, and
most of that logic is now gated, so the nearest free-clock leaves with room
lie 106 to 205 um from the flags (20 to 134 um in release 1.1).

Not checked
-----------

- The variants' clock power uses the report's default activity, not the
  workload's.
- The global-route timing of run 22c was not reported.

Run 25: the base on the access-enabled SRAM wrappers
=====================================================

Commit 2eaca96 enables the SRAM wrappers' pin gates by the access: address
and write data by ``select``, and each 16-bit read word by ``read_done``, a
copy of ``read_q`` one cycle late. A_DOUT goes straight into its flip-flop
again, and the 16-bit compares that set the worst paths of run 23 are gone.
Run 25 rebuilds the base from synthesis on that RTL with the scripts of
release 1.2, and changes only the clock tree stage.

Synthesis gives 29,653 cells with buffers and inverters apart (30,827 in run
22c), and 33,340 logic cells by the sign-off's count (34,486). Placement
meets setup with +0.881 ns on ideal clocks (+0.140 ns in run 22c).

Run 25a: the scripts of release 1.2
-----------------------------------

Setup fell from +0.881 to +0.231 ns at the clock tree stage. Every worst end
was a weight register of the renormalizer, reached from ``wgt_ready``
through five delay cells that the stage's hold repair had put on the port::

  0.000    0.000   clock network delay (propagated)
  4.200    4.200 v input external delay
  0.010    4.210 v wgt_ready (in)
  0.622    4.832 v hold9186/X (sg13g2_dlygate4sd3_1)
  ...
  0.345    7.088 v hold9190/X (sg13g2_dlygate4sd2_1)
  0.134    7.222 v input4741/X (sg13g2_buf_2)
  ...
  0.231   slack (MET)   u_renorm.wgt_data[1]$_DFFE_PP_/D

The port budgets count from the mean clock arrival at the registers, which
the constraints find only once a tree is built. The clock tree stage read
the constraints before building the tree, so the input delay started at
zero latency while the registers were timed on their propagated clocks,
1.7 ns later at slow and about 0.8 ns at fast. The hold repair then padded
every input port path against that false gap. Release 1.2 had the same
fault: the three delay cells on the renormalizer's path of run 23
(``hold9777`` to ``hold9779``) were put there by the clock tree stage of run
22c.

Run 25b: constraints read on the built tree
-------------------------------------------

The clock tree stage now sets ``clock_tree_built`` and reads both modes'
constraints again after the lead step, before its hold repair. Setup at
the clock tree stage came to +0.780 ns with hold at +0.100 ns, and the
worst ends moved to the lanes' accumulators and the CORDIC.

The routed layout met setup with +0.713 ns, again on the renormalizer's
path from ``wgt_ready``. The route stage's hold repair had made the port's
input buffer a ``sg13g2_dlygate4sd3_1``, 0.67 ns at slow, although the path
had 0.355 ns of hold slack at fast on the extracted wires without it. Hold
also ended under the repair's margin of 0.1 ns: +0.092 ns at the data pins
of reference banks 1 and 2 in the functional mode, and +0.063 ns from
``scan_in[10]`` in the shift mode. Run 26 record treats both.

Results
-------

Flow reports at slow (setup) and fast (hold), ns:

=================================  ==============  ==============  ==============
figure                             run 22c         run 25a         run 25b
=================================  ==============  ==============  ==============
setup, placement                   +0.140          +0.881          +0.881
setup, clock tree                  +0.074          +0.231          +0.780
hold, clock tree                   +0.100          +0.100          +0.100
setup, final, func / shift         +0.369 / 3.105                  +0.713 / 1.292
hold, final, func / shift          +0.045 / 0.045                  +0.092 / 0.063
router violations                  0                               0
design area, final (um2)           1,618,916                       1,595,842
=================================  ==============  ==============  ==============

Not checked
-----------

Run 25a was stopped at the clock tree stage. The global router's overflow
of run 25b was not kept, nor its sign-off slack.

Run 26: hold repair that keeps setup, and a last round on the extraction
=========================================================================

Run 25b left two faults of the hold repair. On the global routes of the
route stage it changed the input buffer of ``wgt_ready`` into a delay cell,
which cost the renormalizer's worst path 0.49 ns (+0.713 ns, against +1.206
ns without it in run 26b), and the hold that it left at the fast corner came
out under its own margin of 0.1 ns once the layout was routed and
extracted. Run 26 starts from the placement of run 25b.

Cause
-----

The layout tool's hold repair may spend a path's setup slack down to the
setup margin that it is given, and the flow gave it none. Every path from
``wgt_ready`` passes its input buffer, so one delay cell there lifted the
hold of all of them, and the setup of the path to ``wgt_data`` paid for it.

The route stage repairs hold on the parasitics of the global routes. Their
clock wires differ from the extraction, most at the long wires to the SRAM
clock pins: the leads that the route stage read as 0.765 and 0.777 ns at
reference banks 2 and 1 came out at 0.694 and 0.675 ns on the extraction, and
the data pins of both ended under the 0.1 ns that the route stage had
reached::

  u_correlator.g_bank[2].u_ref.write_data_q[5] -> u_correlator.g_bank[2].u_ref.u_sram   0.092   slack (MET)

The worst end of the shift mode, from ``scan_in[10]`` to
``u_bridge.held_rdata[7]``, ended at +0.063 ns.

Fix
---

Every hold repair, at the clock tree, route and late-change stages, keeps
0.85 ns of setup slack on the paths that it pads (``hold_setup_guard`` in
the block's settings). The routed clock stage then repairs hold once more on
its extraction, with the constraints read again, legalizes the changed cells
with every other cell locked, and routes again the nets of those cells and
the nets whose wires the repair removed.

Run 26a: fill in the way
------------------------

The last repair found 11 ends under the margin, the worst +0.063 ns, and
added nothing, because the routed layout is filled and it found no free
site. The guard alone took setup to +0.971 ns. A trial on the clock tree
database of run 25b showed the guard at work: asked for 0.4 ns of hold, the
repair took setup from +0.780 to +0.095 ns without a setup margin, and kept
+0.795 ns with one of 1.2 ns (the layout tool's lines are kept with the
tools' logs).

Run 26b: fill taken out first
-----------------------------

The fill now comes out before each repair of the routed clock stage and goes
back with the legalization. The repair added 555 buffers and resized 82
cells, 633 changed cells in all, and removed the wires of 447 nets. The detailed router took the
reroute from 189 violations to none, and the antenna check found none.

The repair pads more than the margin asks: 11 ends were under 0.1 ns, and
the buffers went to some 440 ends near it, most of them scan inputs of the
lanes (148) and data and address pins of the reference banks. The worst hold
came to +0.120 ns.

Results
-------

Flow reports at slow (setup) and fast (hold), ns:

=================================  ==============  ==============  ==============
figure                             run 25b         run 26a         run 26b
=================================  ==============  ==============  ==============
setup, clock tree                  +0.780          +0.780          +0.780
setup, final, func                 +0.713          +0.971          +0.971
setup, final, shift                +1.292          +1.381          +1.381
hold, final, func / shift          +0.092 / 0.063  +0.091 / 0.063  +0.120 / 0.120
renormalizer, worst setup          +0.713                          +1.206
global route overflow                                              0
router violations                  0               0               0
design area, final (um2)           1,595,842                       1,600,017
=================================  ==============  ==============  ==============

The worst setup path is now the CORDIC's adder in the solver,
``u_solver.u_cordic.back_fold[0]`` to ``front_value[45]``, 41 cells deep,
and the renormalizer's path from ``wgt_ready`` has +1.206 ns. Its fan-out
still runs through a chain of five ``sg13g2_buf_1`` (1.55 ns at slow), which
placement built for the fanout limit. The worst shift path is the bound of
one core period from the held register address to ``u_regs.access_rdata[1]``
(+1.381 ns).

Sign-off slack and electrical checks on the final base
(``--only slack,electrical``) passed 39 of 39 and 19 of 19 items:

======  ==================  ==================  ==================
mode    setup slow / typ /  hold slow / typ /
        fast                fast
======  ==================  ==================  ==================
func    +0.971 / +2.232 /   +0.304 / +0.202 /
        +2.820              +0.120
shift   +1.382 / +4.291 /   +0.304 / +0.202 /
        +5.874              +0.120
======  ==================  ==================  ==================

The clock check of the routed tree meets every target in all six scenes::

  func/slow      clk_core      1.907      1.188   0.223  0.652-0.778          8        0  0.103 (0.595)
  func/fast      clk_core      0.859      0.527   0.146  0.264-0.334          8        0  0.044 (0.380)

``make power-report`` on the final base gives the workload at the typical
corner, in mW:

=============  ================  ================  ===============  ===============
group          run 22c, layout   run 26b, layout   run 22c,         run 26b,
               tool              tool              OpenROAD         OpenROAD
=============  ================  ================  ===============  ===============
clock          4.295             3.956             4.297            3.956
sequential     5.126             4.817             7.826            7.347
combinational  2.390             2.347             2.417            2.375
macro          0.768             0.729             0.747            0.720
total          12.580            11.849            15.285           14.399
=============  ================  ================  ===============  ===============

The clock group fell by 0.34 mW and the flip-flops by 0.48 mW in OpenROAD,
with the RTL of commit 2eaca96 and the layout of run 26b together, which
were not measured apart. The sign-off's power reads
the flip-flops as OpenROAD does and lay 0.21 mW above it in run 23, so it
should come to about 14.6 mW for run 26b, but it was not run.

Of the project's layout checks of the base, 7 of 8 passed. The mutant
stand-in proof failed before it ran, because the text that it changes for
survivor 20 (``.enable(change),`` in the reference bank wrapper) is gone
from the RTL of commit 2eaca96::

  FAIL build/mutant_proof/src/20/cal_sram_512x16.sv: the text to change occurs 0 times, expected once: .enable(change),

Not checked
-----------

- The extra padding of the last repair was not traced to its rule. A lower
  margin on the extraction would likely cost fewer buffers.
- The rest of the sign-off (DRC, LVS, IR drop, power and the others) was not
  run on this layout.

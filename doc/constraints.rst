Timing constraints
==================

``homespun_cal`` is timed in two modes, each with its own SDC: ``constraints/func.sdc`` for functional operation and ``constraints/shift.sdc`` for scan shift. Both source ``constraints/common.sdc``, which holds the derates, the port drivers and loads, and the bounds on the raw resets and the register crossing. The same files serve synthesis, every layout stage and sign-off, in both speed grades.

The core clock's period is the Tcl variable ``CORE_PERIOD``. Where it is not set, the environment variable of that name is read, and where neither is set the period is 8.333 ns. The sign-off configurations of the 150 MHz grade set it to 6.666 in both modes, and the flow sets it to the flow settings' ``flow_core_period`` (6.666 ns), so the netlist and the layout are built for 150 MHz.

Modes
-----

=======  =======  ============  ============  ===========  ===========
mode     grade    ``clk_core``  ``clk_reg``   ``scan_en``  ``test_mode``
=======  =======  ============  ============  ===========  ===========
func     120 MHz  8.333 ns      33.333 ns     0            0
func     150 MHz  6.666 ns      33.333 ns     0            0
shift    both     40 ns         40 ns         1            1
=======  =======  ============  ============  ===========  ===========

Only the period of ``clk_core`` in ``func`` and the bounds of one core period (Register crossing, Resets) differ between the grades. Derates, uncertainties, port delays, drivers and loads are the same.

In ``func`` the scan inputs are also held at 0. The scan flip-flops' setup checks on their scan data pins do not depend on the scan enable, so without that constant every ``scan_in`` bit would start a timed path into its chain's first flip-flop in functional mode.

Clocks
------

Both clocks are created on their ports, with their SDC names equal to the port names. Setup uncertainty is 0.25 ns on ``clk_core`` and 1.0 ns on ``clk_reg`` and in ``shift``. Hold uncertainty is 0.05 ns on every clock. Cell and net delays are derated by 5% early and late. Every SRAM master has slow, typical and fast Liberty views, so no instance needs the 10% derate for a typical-only view.

The two clocks are asynchronous but are deliberately not placed in an asynchronous clock group. Such a group removes every path between them, and a ``set_max_delay`` on those paths does not bring them back, so the crossing would be left without any bound. Each crossing path is bounded instead (see Register crossing).

The flow reads the SDC again between clock tree synthesis and timing repair with ``::clock_tree_built`` set to 1. The clocks are then propagated, and each port delay is given against a reference pin whose clock arrival is nearest the mean of its clock's registers. Before the tree the same lines give plain ``-clock`` delays against ideal clocks.

Port budgets
------------

A port delay counts from the mean clock arrival at the registers, so the clock tree's insertion delay is not charged to the port path. The time left inside the block is the period less the outside delay and the setup uncertainty. Minimum delays are 0 on every port, so an input may change at the clock edge and an output must hold until it. Every input, clocks included, is driven by ``sg13g2_buf_4``.

=================  ==================================================  ==========  =========  =========  =========  ====
interface          ports                                               clock       outside    inside,    inside,    load
                                                                                              120 MHz    150 MHz
=================  ==================================================  ==========  =========  =========  =========  ====
capture inputs     ``capN_tdata``, ``capN_tvalid``, ``capN_tlast``,    clk_core    3.3 ns     4.783 ns   3.116 ns
                   ``capN_tuser``
capture ready      ``capN_tready``                                     clk_core    3.3 ns     4.783 ns   3.116 ns   10 fF
weight outputs     ``wgt_data``, ``wgt_index``, ``wgt_valid``          clk_core    4.2 ns     3.883 ns   2.216 ns   20 fF
weight ready       ``wgt_ready``                                       clk_core    4.2 ns     3.883 ns   2.216 ns
register inputs    ``reg_req``, ``reg_write``, ``reg_addr``,           clk_reg     15 ns      17.333 ns  17.333 ns
                   ``reg_wdata``
register outputs   ``reg_ack``, ``reg_rdata``, ``reg_irq``             clk_reg     15 ns      17.333 ns  17.333 ns  10 fF
scan shift         every port but the clocks, the resets, ``scan_en``  chain       10 ns      29 ns      29 ns      10 fF
                   and ``test_mode``                                   clock
=================  ==================================================  ==========  =========  =========  =========  ====

``wgt_ready`` has the tightest inside budget. It is the one input that is not registered first. It drives the enables of the clock gates of the weight output register and the weight index count, and the handshake flip-flops of the weight port, and every multiplexer select in front of those registers is a register (Homespun-CAL implementation plan, Speed grade: 150 MHz). Its 2.216 ns at 150 MHz must cover the buffer tree to those enables and flip-flops.

In ``shift`` the budget is a quarter of the 40 ns period on every synchronous port. Chains 0 to 14 and all capture and weight ports take ``clk_core``, while chain 15 and the register port take ``clk_reg``. The raw resets keep the bound of functional mode (see Resets).

Register crossing
-----------------

The register port crosses from ``clk_reg`` into ``clk_core`` and back by a four-phase level handshake. The front end holds direction, address and write data in registers that load at the edge at which an access is taken, and raises the request at the same edge. A two-flop synchronizer brings the request into ``clk_core``. The core performs the access, loads the held read-data register and raises the acknowledge at one edge, and a second two-flop synchronizer returns it to ``clk_reg``. ``reg_irq`` is a two-flop synchronized copy of a core status level.

Every path between the clocks gets ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. Hold across unrelated clocks means nothing, and the bound replaces the setup check, which has no fixed edge to refer to. Ignoring the clock latency makes the bound a pure data-path figure, independent of how the two trees are balanced against each other.

===================  =========================================  ===========================
path                 from                                       to
===================  =========================================  ===========================
request              ``clk_reg``                                request synchronizer
held fields          ``held_write``, ``held_addr``,             ``clk_core``
                     ``held_wdata``
acknowledge          ``clk_core``                               acknowledge synchronizer
held read data       ``held_rdata``                             ``clk_reg``
interrupt            ``clk_core``                               interrupt synchronizer
core reset hold      ``clk_core``                               core reset hold
                                                                synchronizer (clear pins)
reset echo           ``clk_reg``                                reset echo synchronizer
===================  =========================================  ===========================

Every bound is one core period of the grade, ``CORE_PERIOD``: 8.333 ns at 120 MHz and 6.666 ns at 150 MHz.

The held fields are launched at the same ``clk_reg`` edge as the request. The request's first stage captures it at the first core edge after it arrives, at the earliest in zero time, and nothing in the core uses a held field before the second core edge after that. A held field therefore has at least two core periods, 16.67 ns at 120 MHz and 13.33 ns at 150 MHz, between launch and capture. Bounding it to one core period leaves the other period to cover the first stage missing an edge, the latency difference between the two trees (each within its 2 ns insertion target) and the derates.

The held read data and the acknowledge are launched at the same core edge. ``reg_rdata`` loads the held read data two ``clk_reg`` edges after the acknowledge's first stage has captured it, so the read data has at least 66.67 ns. One core period is far inside this. It is used so that a single figure covers every crossing and the crossing nets are built as short as core nets.

The request, acknowledge, interrupt and reset echo levels need no bound for correctness, since each is sampled only by a synchronizer. Their bound of one core period keeps the handshake latency within one core cycle of the figures that the Interface specification gives for ``reg_ack`` and ``reg_irq`` (section Register port).

The synchronized core reset, combined with the register reset, clears a reset synchronizer of its own in ``clk_reg`` (the core reset hold), whose output feeds only a two-flop synchronizer in ``clk_reg``. Its assertion is asynchronous and its release is resampled in ``clk_reg``, so it is bounded like a raw reset, without a removal check. The synchronized level goes to the front end's registers as an ordinary ``clk_reg`` signal and back into ``clk_core`` through the reset echo synchronizer (Homespun-CAL implementation plan, section Clocks, resets and test).

The same bounds apply in ``shift``. The scan flip-flops' setup checks on their functional data pins do not depend on the scan enable, so the crossing paths are still in the timer, and without the bounds they would be timed between two 40 ns clocks whose phase the tester does not fix. No scan chain crosses between the clocks.

Resets
------

In ``func``, ``rst_core_n`` and ``rst_reg_n`` reach only the two flip-flops of their own reset synchronizer, since ``test_mode`` at 0 disables the bypass. Their assertion clears both flip-flops asynchronously, and their release is resampled by the synchronizer, so it has no timing relation to the clock. Each raw reset gets a bound of one core period (8.333 or 6.666 ns) with ``set_max_delay -ignore_clock_latency``, which stands in for the recovery check, and ``set_false_path -hold``, which removes the removal check. The synchronized reset that leaves each synchronizer is an ordinary path of its clock, with recovery and removal checked at every flip-flop.

In ``shift``, ``test_mode`` routes each raw reset through its synchronizer's bypass to every flip-flop of its clock. The tester holds both resets released while the chains shift, so the same bound and the same absence of a removal check apply. The bound is still the grade's core period, not the shift period, because ``common.sdc`` reads ``CORE_PERIOD`` in both modes. The bound then covers the whole reset buffer tree, which the functional recovery checks already hold to less than one core period.

Exceptions
----------

Each exception has its reason in a comment directly above it in the SDC. None is a multicycle path, no timing arc is disabled, and no clock group is used.

=======================  =====  ====================================================================
exception                mode   reason
=======================  =====  ====================================================================
case ``scan_en``,        func   scan shift and the test bypasses are off in functional operation
``test_mode`` at 0
case ``scan_in`` at 0    func   the scan data checks of the scan flip-flops are live whatever the scan enable
case ``scan_en``,        shift  chains shift, and the reset synchronizers and clock gates are bypassed
``test_mode`` at 1
crossing bounds          both   see Register crossing
raw reset bounds         both   see Resets
=======================  =====  ====================================================================

Names the constraints rely on
-----------------------------

The crossing bounds name the bridge's registers. The synthesis view keeps ``u_bridge`` as a module, so a register in it is ``u_bridge/held_addr[0]``, while the flat layout calls it ``u_bridge.held_addr[0]``. The constraints therefore search at any depth with patterns that only these registers match. Renaming any of them leaves the crossing unbounded, and sign-off then fails the SDC on a name that matches nothing.

=====================================  =====================================================================
pattern                                object
=====================================  =====================================================================
``*u_req_sync.stage1*/D``              request synchronizer, first stage (``cal_sync``)
``*u_ack_sync.stage1*/D``              acknowledge synchronizer, first stage
``*u_irq_sync.stage1*/D``              interrupt synchronizer, first stage
``*u_core_reset_hold.stage*/RESET_B``  clear pins of the core reset hold synchronizer (``cal_reset_sync``)
``*u_reset_echo_sync.stage1*/D``       reset echo synchronizer, first stage
``*held_write*``                       held direction
``*held_addr*``                        held address (12 bits)
``*held_wdata*``                       held write data (32 bits)
``*held_rdata*``                       held read data (32 bits)
=====================================  =====================================================================

The sign-off configuration names the crossing sources by their register outputs: ``u_bridge.request``, ``u_bridge.ack_level``, the output ``u_bridge.u_core_reset_sync.q`` of the synchronized view of the core reset, ``u_regs.irq_level``, the four held registers, the reset synchronizers ``u_core_reset`` and ``u_reg_reset``, and the synchronized core reset ``u_core_reset.stage2``, which also clears ``u_bridge.u_core_reset_hold``.

Note that the timer finds no common period for 8.333 ns (or 6.666 ns) and 33.333 ns and times a path between the clocks against an arbitrary pair of edges about 8 ns apart. A crossing path that the bounds miss would therefore pass timing unnoticed. Such a path has a new source register, which the sign-off crossing search reports as an unlisted crossing.

Verification
------------

The constraints were read on the synthesized netlist and on the placed and routed layout in both modes. ``check_setup`` reports no unconstrained endpoint, no unclocked register and no loop. Every path between the clocks falls under one of the bounds (164 endpoints from ``clk_reg`` into ``clk_core`` and 36 back in ``func`` on the routed base of layout run 45j), and each bound matches paths. The early sign-off run on the placed, scan-stitched layout passes its SDC, constraint and exception checks in both modes, and the crossing search on the routed layout finds no unlisted crossing.

On the routed layout at the slow corner, with the tree built and extracted parasitics, the longest crossing path runs from ``held_addr`` through the register read decoder into ``u_regs.access_rdata`` in 6.0 ns, 2.0 ns inside its bound. This was a single-corner reading of one early routing. Slack at every corner, clock latencies and the reference pins are judged by the full sign-off run only.

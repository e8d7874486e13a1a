Homespun-CAL design review
==========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second round of cases came from reading the plan and the requirements again. Each case below held for the plan as it then stood, and the plan was fixed for it. The last column names the test or run that covers the fix, and its state.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - At 3, 5 and 6 lanes a code group straddles a multiple of 8 codes. One shared reference address made banks 0 to 3 return codes 0 to 3 in group 1 at 6 lanes, so branches 8 to 11 and 40 to 43 were fitted on other branches' channels.
     - serious
     - Shared chip index and a 2-bit row register per bank, loaded at each group boundary.
     - LANES regression of the testbench at 2 to 6 lanes, every weight against the model
   * - R2
     - A core reset at port-0 sample 300 with the DFE still streaming misaligned every later pass, and a framing fault only set a sticky bit while all weights were still sent.
     - serious
     - ``tuser`` marks the first sample of a block, the writer discards beats until it, and a misplaced ``tlast`` or ``tuser`` ends the pass with FRAME_ERROR and nothing written or sent.
     - testbench: DFE streaming across a core reset at sample 300, a dropped beat, misplaced ``tuser`` and ``tlast``
   * - R3
     - Zero or missing estimates were fitted as data: a clipped subband after reset gave +1.16 dB on 32 branches and a divide by zero when all clipped, and a noise-only port saturated 32 gains.
     - serious
     - The reset fills estimates with a no-estimate value that no lane can produce. A branch with that value, or with a mean magnitude of zero or below MIN_MAG, keeps its correction and is counted in SKIP_COUNT.
     - testbench: all-zero port, magnitude below MIN_MAG; clip revision: clipped subband after reset
   * - R4
     - A stalled pass could only be ended by a reset, which also restarted smoothing from unity.
     - serious
     - An abort bit writable at any time, control and status always accessible, and the first solve after reset loads the fit without smoothing.
     - testbench: DFE stopping at beat 700 then abort and restart, abort with a weight offered, CONTINUOUS cleared mid-pass, first weights after reset
   * - R5
     - The register front end's clock gate stopped the ``reg_irq`` synchronizer, so ``reg_irq`` never rose without a register access.
     - serious
     - The synchronizers and the ``reg_ack`` and ``reg_irq`` flip-flops run on the ungated ``clk_reg``.
     - testbench: no access between start and ``reg_irq``
   * - R6
     - A start decoded during the 512-cycle post-reset fill was acknowledged and dropped.
     - serious
     - A start is accepted at once. The capture ports stay closed until the fill ends.
     - testbench: start in the first ``clk_reg`` cycle after reset, alone and with ``rst_reg_n``
   * - R7
     - A registered ``wgt_ready`` resent or dropped a weight, and a safe bubble halved the rate.
     - serious
     - ``wgt_ready`` drives the weight register's load enable directly, with a two-entry skid buffer behind it.
     - testbench: ``wgt_ready`` dropped at every offset and in bursts, 64 weights in 64 cycles with ready high
   * - R8
     - In the clip revision a clipped subband 7 kept 32 branches out of the solver, since the ready queue waited for the suppressed write.
     - serious
     - The ready count comes from the sequencer's write slots, and the revision gates only the macro's write-enable pin.
     - clip revision testbench: subband 7 clipped on each port
   * - R9
     - The correction memory had no legal place in the east band, and a macro turned a quarter could not be powered.
     - serious
     - Every macro R0 or MX, the correction memory in R0 under the keep-out, the reference rows lowered.
     - floorplan check in CI (orientations, keep-out, channels) and the supply check on the placed database
   * - R10
     - The macro grid reached only VDD! near the pin edge and missed VDDARRAY!.
     - serious
     - A macro grid per orientation with Metal5 straps across both bands.
     - supply check on the placed database; LVS
   * - R11
     - A fully pipelined CORDIC put the block near 40,000 cells.
     - serious
     - The CORDIC is folded (4 stages iterated 4 times) and serves rotation too, and the renormalizer shares its multipliers.
     - trial synthesis report by module; workload run within the update-time bound
   * - R12
     - The clip revision's flip-flops found no free clock leaf slots, and a new leaf buffer would change the frozen tree.
     - serious
     - Leaves near the capture writer and the estimate write enable are built with at most 6 sinks.
     - clock tree report of the base layout; the revision's clock fanout and tree difference
   * - m1
     - Sample and chip met one cycle apart.
     - minor
     - The capture read is issued one cycle ahead of the reference read.
     - testbench: single active branch, bit-exact
   * - m2
     - Correlation does not scale exactly inversely with the lane count.
     - minor
     - The figure per lane count is given in the plan, and the bound counts code groups.
     - workload run at the chosen LANES; LANES regression
   * - m3
     - The drop limit was quoted at 1.2 V.
     - minor
     - The grid is designed to 32 mV, 3% of 1.08 V.
     - sign-off drop figure
   * - m4
     - Linear phase smoothing turned +175 then -175 degrees toward 0.
     - minor
     - The phase is smoothed by the wrapped difference, the factor in Cartesian form.
     - model test; testbench: offset sweeping through 180 degrees
   * - m5
     - SRAM input hold padding was not counted.
     - minor
     - SRAM clock pins 0.6 to 0.8 ns early against the registers around them, padding counted per channel.
     - hold reports by SRAM pin at both corners
   * - m6
     - Tied-low scan outputs against a stitched netlist.
     - minor
     - ``scan_out`` is gated by ``test_mode``, so functional outputs match the RTL.
     - equivalence with every functional output compared

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - In the clip revision, a sample at full scale during the post-reset fill set a flag that also gated the fill's writes, so the solver later fitted uninitialized entries.
     - serious
     - Both ``tready`` stay low until the fill has ended, so no sample can set a flag during the fill.
     - testbench: ``tready`` low during the fill after a start in the first cycle
   * - S2
     - A register reset cleared the held address and data under a live request, so the core could perform a stray access, and a core reset could clear read data already acknowledged.
     - serious
     - The held address, data, direction and read-data registers have no reset and change only for a new access. The front end takes a new request only once the core's acknowledge is low.
     - testbench: each reset at every cycle of a register transfer
   * - S3
     - An asynchronous core reset during correlation could move SRAM address and enable pins inside their hold window and damage stored codes.
     - serious
     - The SRAM pin registers have no reset and change only on clock edges, so the code and nominal-weight memories keep their contents through a core reset.
     - structural check on every netlist: all 593 address, data and enable pins of the 15 macros come from flip-flops without reset; testbench: passes after core resets use the codes and weights loaded before them
   * - S4
     - An asynchronous clock group cancels the maximum-delay bounds on the register crossing.
     - serious
     - No clock group. Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - sign-off checks constrained and exceptions; the timing report lists each crossing path
   * - S5
     - The fate of a beat accepted as ``tready`` falls after the 1,024th was open, and a source sending one block per pass could wait forever.
     - minor
     - Beats accepted after the 1,024th stay in the input buffer in order and are the first beats of the next pass.
     - testbench: sustained workload with blocks back to back
   * - S6
     - An abort with a weight offered either withdrew the transfer or sent a weight after the abort, and the rule on corrections already written was contradictory.
     - serious
     - An offered weight stays valid until accepted and nothing follows it. Corrections already written stay.
     - testbench: abort with ``wgt_ready`` low and a weight offered; correction window read after an abort

Clock gating of release 1.2
---------------------------

Release 1.2 put most registers that hold their value behind gates of their own and changed the clock tree's leaves, trunk and roots (implementation plan, Clocks, resets and test). The cases below were worked through that change before its layout was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - SRAM address and write-data registers gated by the macro's select hold stale values between accesses, so the macro pins differ from those of the free-clock RTL in idle cycles, and no proof at the macro pins can hold.
     - serious
     - The enable compares the registers with their inputs, so they load exactly the values of a free clock.
     - ``make gating-proof``: the RTL against release 1.1 at every output and macro pin, EQUIVALENT
   * - G2
     - Read data gated by a registered copy of the read enable loads the same words in simulation, but the window reads take the read data some cycles after the read, so the RTL of release 1.1 relied on the macro holding its output. With the macro as a box, the proof found a difference at ``reg_rdata[11]`` in frame 34.
     - serious
     - The enable compares the macro output with the read word.
     - ``make gating-proof``, EQUIVALENT
   * - G3
     - A compare of all 64 read bits put six levels of logic after the estimate memory's 6.8 ns read, and the gate's clock arrives 0.2 ns before the macro's. Setup missed by 0.142 ns at the clock tree stage, and synthesis missed its own estimate by 0.37 ns.
     - serious
     - Read data is compared and gated in words of 16 bits.
     - run 22: setup +0.106 ns at the clock tree stage, sign-off run 23
   * - G4
     - A gate's enable that misses one load loses a write, which the testbench may not reach.
     - serious
     - The gating proof compares every output and macro pin against release 1.1, and must find a configuration gate that misses the SMOOTH write.
     - ``make gating-proof-bad``, NOT-EQUIVALENT in 85 s against release 1.1. Against release 1.2 the same copy took 502 s of the 600 s budget, and the bad case is now a read-data gate (H1).
   * - G5
     - The free leaf slots recorded for the clip flags counted leaves below clock gates, where a flop of the free clock would be clocked only while the gate is open.
     - serious
     - The count takes only leaves that the clock port reaches through buffers, as the change script does.
     - run 22: spare-leaf report; the revision's clock check
   * - G6
     - A compare with one bit inverted loses the load of a read word that differs from the last one in that bit alone. The workload never reads two such words in a row, so mutant 11 of the draw survives, and the testbench is locked for this release.
     - minor
     - None in release 1.2. In release 1.3 the testbench's words run loads every reachable word with single-bit differences, and the compares are gone (H3).
     - run 24: on the RTL of release 1.2 the words run fails with mutant 11 applied and the other seven runs pass

Pin gates by access
-------------------

After release 1.2 the SRAM wrappers' address and write-data registers were gated by the wrapper's request, and each read word by ``read_done``, in place of the compares (implementation plan, SRAM pin gates). This is an RTL change after the freeze. Its reasons are G3 and G6. The read-word compares of the capture banks lie on the paths that set the base's worst functional setup slack at the slow corner (+0.366 ns in sign-off run 23, against +0.952 ns in release 1.1), and a fault in one compare bit loses only a load that no test reaches (survivor 11 of the mutant draw). On this RTL, with the words run, the sign-off's function checks catch 25 of the 30 mutants of the base draw (24 in release 1.2) and 26 of 30 of the revision's, with no compare among the survivors, and 18 of 20 in control logic on both. The cases below were worked through the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
   * - H1
     - The macro outputs and the read-data registers have no reset. Before a macro's first read the read words of release 1.2 follow A_DOUT, while those gated by ``read_done`` keep their power-up value. A window write before that read acknowledges with register read data taken from them, so ``reg_rdata`` differs between the two RTLs after the write.
     - minor
     - The interface defines ``reg_rdata`` only while ``reg_ack`` answers a read, so the gating proof compares it only then. The proof assumes nothing of the starting value of a macro output or of a read-data register.
     - ``make gating-proof``, undecided (H5); ``make gating-proof-bad``, NOT-EQUIVALENT at ``reg_rdata[4]`` in frame 42 on a reference-bank read gate that misses the reads of odd addresses
   * - H2
     - In the clip revision a suppressed estimate write keeps ``select`` high with ``write`` low, so ``read_q`` rises and the estimate memory's read-data gates open one cycle later and load the old estimate at the write address.
     - minor
     - No fix. The solver samples the estimate read data only on its own grants. ``read_done`` takes the output of ``read_q``, so the change script's edit at the input of ``read_q`` reaches the gates as it reaches the macro's A_REN.
     - the revision's testbench with clipped subbands (``make eco-function``), passing on this RTL; ``make eco-equivalence`` on the revision of run 27c, EQUIVALENT
   * - H3
     - G3 in release 1.2: three levels of compare logic after each macro's read, in front of a gate whose clock arrives before the macro's, set the functional setup slack of the base at the slow corner.
     - serious
     - This change. The read data goes straight into its flip-flop, and every gate enable comes from a flip-flop or the wrapper's request.
     - sign-off run 28: functional setup at the slow corner +0.971 ns on the base and +0.954 ns on the revision
   * - H4
     - The read-data gates rely on the macro holding A_DOUT from one read to the next. A macro, model or later change that moved A_DOUT on a write or an idle cycle would leave a stale word in the read data.
     - serious
     - The kit's SRAM Verilog model gives the hold, each wrapper asserts it, and the gating proof assumes exactly this of the macro outputs.
     - ``make unit``, 22 of 22 runs passing with the assertion checked; ``make sram-hold-bad``, the assertion fails in all four wrappers on a model whose writes load A_DOUT. The top-level testbench, in the simulator and in the sign-off's Verilator build, stops on the same assertion with that model. The sign-off's mutants check on this RTL keeps control mutant 90 (``read_done`` of reference bank 5 stuck at 1) as a survivor, because with the hold a gate open in every cycle loads the same words.
   * - H5
     - The gating proof ends INCONCLUSIVE at its 600 s budget, and ended so at 1500 s. The checker pairs the two sides' gate cells by name, finds their enables differ, and finds no relation between the registers, because the new address, write-data and read-data registers equal the old ones only while the macro reads them or after a read.
     - serious
     - The wrappers are the only files that changed, so each is proved alone against its release 1.2 form, where the conditions can be written as assertions and the induction closes (implementation plan, SRAM pin gates). The whole-block proof stays as ``make gating-proof``, listed in the pending list as undecided, and out of continuous integration, whose steps must end. What only it would show, that no output other than ``reg_rdata`` uses read data before a macro's first read, rests on the testbench.
     - ``make wrapper-proof``, all four sizes proved by induction in about 6 s; ``make wrapper-proof-bad``, the reference-bank wrapper that misses the reads of odd addresses fails at step 2; ``make gating-proof``, INCONCLUSIVE, open

Spare cells and the metal-only change
-------------------------------------

Release 1.4 places spare cells in the base and builds a clip-status revision on the routed clip-handling revision by rewiring spares alone (implementation plan, Spare cells; Homespun-CAL clip-status revision). The plan of that change was worked through ordinary operation, limits and mode changes, and the budgets: the crossing of the new control bit, the register read staying in the core domain, the copy taken at pass start (also on the continuous restart), aborts, the first pass after reset, the scan chains with a spare flip-flop used, the frozen keep list, cell count, utilization and the slew of an unbuffered flag net gave no fault. The cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - ``cal_regs`` loads every CTRL field on each CTRL write, and firmware writes whole words. With a bit that keeps the clipped estimates at 1 after reset, the clip run's CTRL write of CONTINUOUS alone cleared it, and the clipped estimates were written.
     - serious
     - The bit is ``CTRL[3]`` ``CLIP_WRITE``, reset 0, where 0 keeps the clip-handling behaviour, so firmware that does not know it keeps that behaviour.
     - the clip-handling revision's nine runs, the clip run among them, pass unchanged on the clip-status revision but for the registers run's map (``make eco2-sim``); ``+test=clip_status`` record 0 writes CTRL whole with bit 3 at 0 and keeps the clipped subband, record 1 writes bit 3 at 1 and gets the base's estimates
   * - T2
     - ``dont_touch`` on the spare flip-flops stops the tree builder, which cannot connect the clock pin of a ``dont_touch`` cell, so they could not become sinks of free-clock leaves.
     - serious
     - ``dont_touch`` stays on the spare gates and ties. The spare flip-flops are placement-locked and ``dont_touch`` in every stage but the tree builder, which builds them into free-clock leaves.
     - the base's clock tree stage builds with all 52 spare flip-flops as sinks; the clock check counts them on the free clock in every scene (``make check-clock``), and fails on a report with one of them behind a gate (``make signoff-checks-bad``)
   * - T3
     - The read data needs 17 AND-OR terms and a select with 17 loads. A group holds about three such cells, and the register file's share of the logic gave it about one group, so the terms would have come from groups hundreds of microns away and added 0.5 to 1 ns to the worst shift path.
     - serious
     - The register file gets a cluster of its own by ``access_rdata`` (18 flip-flops, 20 ``mux2``, 20 ``a22oi``, 4 ``buf_4``), and ``a22oi`` joins every group.
     - ``make spare-report``: the cluster holds its minimum of each type within 50 um of ``access_rdata``, and the report fails on a copy short of one type (``make spare-report-bad``); the metal-only change takes the read data's terms from the cluster alone
   * - T4
     - The flags clear on the continuous restart, the cycle after DONE, while the interrupt reaches firmware a few register cycles later, so a read of the live flags after DONE returned the next pass's flags.
     - serious
     - ``CLIP`` holds copies of the flags loaded when a pass ends (DONE, frame error or abort), 16 more flip-flops in the register file's cluster.
     - ``+test=clip_status`` records 4 and 5 read ``CLIP`` after DONE of a continuous pass whose successor clips differently, record 6 after an abort, record 7 after a frame error
   * - T5
     - The 16 flag nets run 0.5 to 1.2 mm to spare inputs, beyond what the kit's cumulative antenna ratio allows before the driver joins. The route stage mends such nets with diodes, which here would be added cells and break the frozen placement and base layers.
     - serious
     - Two antenna diodes in every spare group, wired by the change script where a layer change does not clear the miss.
     - the sign-off's antenna and frozen checks on the clip-status revision

Spare cells on a grid
---------------------

Release 1.5 spreads the spares on a grid, with buffer clusters at the hot spots and the spare flip-flops on the reset distribution (implementation plan, Spare cells), because the clip-status change of release 1.4 could not meet its electrical limits with spares grouped by unit. The grid was worked through the frozen floorplan of release 1.4 (die 2100.96 x 1500.66 um) with five starting phases of the 250 um grid, the capture writer's flags, the reset tree and the budgets. The cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - U1
     - The core holds 48 to 54 sites at 250 um, and since no macro is taller than 191 um most sites on a macro move rather than drop, so 38 to 48 groups remain. With one or two flip-flops a group and the cluster's 18, the base would hold 56 to 66 flip-flops, over the cap of 52, and 750 to 970 cells against a budget of 450 to 700.
     - serious
     - A flip-flop in every other group, within 350 um of every logic cell, and a budget of 700 to 1,000 cells in 40 to 50 groups.
     - ``make spare-report`` counts 1,000 cells, 50 groups and 48 flip-flops on the placed and the routed base; the clock check measures insertion and skew with the 48 as sinks (sign-off run 37)
   * - U2
     - Barring sites from pin channels left the capture pairs' channels (x 107 to 524) and the logic over reference bank 1 260 to 410 um from a group, with no ``buf_4`` within 350 um at (344, 977) in four phases of five. Release 1.4's report counted spares near any cell of a unit, so it would have passed.
     - serious
     - A 9 x 6 grid centred in the core, fixed groups at both ends of the capture pairs' channels and the estimate memory's channel, groups added after placement wherever a logic cell lies beyond 250 um of a gate, and a report that measures from every logic cell.
     - ``make spare-report`` on the placed base; ``make spare-report-bad`` fails on a copy without the west group of port 0's capture channel
   * - U3
     - Midway between two sites a logic cell has two groups, 8 ``buf_4``, within 350 um, the plan's floor. The 16 flag nets of the clip-status change get 12 distinct ``buf_4`` in four phases of five, before any lost under a clock wire, so the report would pass a base on which the change fails again.
     - serious
     - Each hot spot has at least 20 free ``buf_4`` within 350 um, 10 of them in a cluster within 100 um, counted again on the routed base without spares under clock wires. Metal2 is closed over the open spare outputs while the base is routed, so that no clock wire lies on one.
     - ``make spare-report-routed`` (no spare under a clock wire on the routed base); ``make spare-report-bad`` fails on a copy without port 1's hot-spot buffers; the clip-status revision's electrical check (sign-off run 37)
   * - U4
     - Spares went in after ``repair_design``, and every reset net of the register file is at the fanout limit of 8, so tapping the nearest buffer took nets to 9 to 26 loads. Taking nets with room from across the tree cost the recovery path into ``u_estimate.slot_lane[1]`` 54 ps in run 33, with 50 to 55 ps above the target.
     - serious
     - Spares go in after the second global placement and before its design repair, each spare flip-flop on the reset net of the nearest core register, so that the reset tree and the ties are built with their pins as loads, and the clip-status change keeps a used spare's reset net where it is one of the tap's tree.
     - no fanout violator in the final limit report; the electrical check on all three revisions; recovery at slow on the base (sign-off run 37)
   * - U5
     - The core is 8.34 pitches wide, so a grid started half a pitch in ends 211 um short of the east edge, and a weight-output register at (2090, 757) lies 332 um from a group.
     - minor
     - The grid is centred in the core (edge gaps 43 and 118 um).
     - ``make spare-report``: the worst-served cell of every unit lies within 250 um of a gate of each kind

Faults of release 1.5's metal-only change
-----------------------------------------

Sign-off run 37 of release 1.5 showed two faults that the review of the grid had not found. Release 1.6 fixes both, with the plan unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The clip-status mapping repeated a new net only by its span. The read-data select of the register file's new registers came from a drive-1 ``nor2`` by the register port's decode and drove the cluster's load multiplexers about 400 um away, so the revision broke the slew limit at two pins (2.60 and 2.61 ns against 2.507 ns at slow). Three mappings that changed only the span left it open.
     - serious
     - The mapping estimates every net that the change creates or extends from the slow Liberty and the start's extracted wire, within 0.65 of the driver's capacitance limit and of the slew limit, and adds a spare ``buf_4`` where a net is over. Its report sets each estimate beside the routed slew.
     - ``make eco2-map-bad`` stops on the select mapped by span alone; the clip-status revision's electrical check (runs 38f and 40)
   * - V2
     - A spare flip-flop's output was left open while the base was routed, because it drives its scan chain. In the register file's cluster the outputs line up in columns, and a Metal2 clock wire between registers above and below the cluster crossed ``spare_regs_dff_16``, so the routed base held 17 of the 18 cluster flip-flops that the change needs.
     - serious
     - Metal2 is closed over every spare flip-flop's output outside a band around one access, which the chain's own via and its spacing fill, and opened again before the final database.
     - ``make spare-report-routed``, 18 of 18 (runs 38a and 40)

Release 2.0: the 150 MHz speed grade
------------------------------------

A review of the plan's speed grade section (implementation plan, Speed grade: 150 MHz) found three serious faults and one minor one, listed as W1 to W4. Reset recovery into the estimate memory's lane slots was left to the first timing report, which gave +0.278 ns at 6.666 ns (run 41). Two further faults, X1 and X2, come from release 1.6's runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - The SRAM lead was sized with a read-data setup of 0.1 ns. The read-data registers are ``sg13g2_sdfrbpq_1``, with a D setup of 0.30 to 0.34 ns at slow. The estimate memory reads in 6.483 ns at 0.2 ns of clock slew and 5 fF, 6.807 ns derated, so it needs about 0.7 ns of lead.
     - serious
     - A lead window of 0.95 to 1.15 ns at slow for every macro in both grades. The macro inputs keep 3.9 ns at a lead of 1.15 ns.
     - the clock check on all three revisions; setup at slow of the SRAM read paths at least +0.1 ns in the sign-off of both grades (run 43)
   * - W2
     - A flop-to-flop budget of 5.4 ns leaves +0.08 ns before routing. The required time is 6.666 - 0.25 - 0.32 = 6.096 ns, and 5.4 ns of logic arrives at 1.05 x (0.33 + 5.4) = 6.017 ns. 0.12 ns of routing and 0.1 ns of skew then leave -0.14 ns.
     - serious
     - Paths are designed to 5.1 ns, with synthesis aiming at 0.90 of the period.
     - functional setup at slow at 6.666 ns at least +0.1 ns on all three revisions (run 43), with the placed, global-route and extracted figures in the runs table (runs 42 and 43)
   * - W3
     - ``wgt_ready`` fails at 150 MHz. With 0.836 ns of setup at the clock pin in the model of release 1.6 and a mean clock arrival of 1.644 ns, the input is needed by 6.666 - 0.25 - 0.836 = 5.580 ns and arrives at 1.644 + 4.2 = 5.844 ns (-0.26 ns). Run 41 gave -0.344 ns on 112 ends.
     - serious
     - The weight output register and the skid entries sit behind clock gates whose multiplexer selects are registers, so ``wgt_ready`` reaches only gate enables and the handshake flip-flops.
     - setup at slow of the ``wgt_ready`` input at least +0.1 ns in the 150 MHz sign-off; the testbench's ready patterns pass on the new RTL
   * - W4
     - One layout cannot pass two lead windows.
     - minor
     - One window of 0.95 to 1.15 ns, stated once in the flow settings and read from there by the clock check.
     - the clock check on each final layout, with its bad case (``make check-clock-bad``)
   * - X1
     - The setup repair on the extracted routes added 784 buffers and resized 1,169 cells in release 1.6 to mend one net that the Metal2 closures had detoured round reference bank 0 (runs 38a and 38b).
     - minor
     - The repair runs only where the extracted routes miss 0.2 ns, the worst ends are reported before it, and its cell count goes into the runs table.
     - ``reports/extracted_setup_before_repair.rpt`` and ``routed_clock.rpt`` of runs 42 and 43
   * - X2
     - The clip-status mapping's wire estimate read up to 2.8 times low on nets from the decode in the south strip to the register file's cluster, and only its margin of 0.65 covered that (run 40).
     - minor
     - The estimate takes the start's own detour through the channel of a row of SRAMs that the net crosses.
     - ``make eco2-map-routed`` fails where a net over 0.3 ns of routed slew came out more than 1.5 times its estimate. It fails on run 40's estimates (6 of 63 nets), passes on the new ones (0 of 63), and runs on the revision in run 43.

Register port under a core reset
--------------------------------

A split acknowledge edge was found in the register front end of release 2.0 (Y1). Its fix brings the core reset into ``clk_reg`` through a synchronizer (implementation plan, Clocks, resets and test), and that paragraph of the plan was reviewed against the interface's register port and reset rules, edge by edge, with a core reset before, at and after the edge at which the acknowledge is taken, of minimum length at 150 MHz, repeated, and met by a register reset. Y2 to Y7 are the faults that the review showed. Pending accesses at a core reset, register resets alone, both resets in either order of release, an access in the first cycle after each reset, and the normal latency gave none.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - Y1
     - A core reset asserted just before the ``clk_reg`` edge at which ``request`` and ``ack_sync`` are both high clears the acknowledge synchronizer asynchronously inside the setup window of ``request``, ``reg_ack`` and ``reg_rdata``, which can resolve that edge differently. A write is then performed twice and its second acknowledge answers the next request, which is never performed, or a read is acknowledged with the previous word.
     - serious
     - The acknowledge synchronizer is reset by ``rst_reg_n`` alone, and the core reset reaches the front end through a reset synchronizer and a two-flop synchronizer, so every ``clk_reg`` load sees it at one edge. A write acknowledged at that edge or the two before is sent again, and the core starts no access after its reset until the front end has decided.
     - unit testbench of the register bridge, split-edge runs (a core reset 0.2 ns before that edge, the three loads taking the old or new level in all eight combinations): 15 errors on the previous bridge, none on the new one
   * - Y2
     - The plan's wording let the repeat window be read as the view's own edge and the two before it, which would repeat a write acknowledged before the reset.
     - serious as worded
     - The plan counts the edges: the front end sees the reset at the third edge after ``rst_core_n`` falls, and the window is that edge and the two before it, so an acknowledge before the reset is never repeated.
     - the unit testbench's rule check on 80 reset offsets and 16 split edges, and the locked testbench's reset sweep
   * - Y3
     - The view and the acknowledge pass through separate synchronizers, so a core reset that falls just before the first edge after it can be seen one edge early or late against the acknowledge.
     - minor
     - The interface gives that case both outcomes, for a reset falling less than one core period before the first edge, and the plan names the two synchronizer first stages as the only front-end flip-flops that read a level a core reset clears.
     - none beyond the plan and interface text; zero-delay simulation cannot show a metastable sample
   * - Y4
     - A read sent again after a core reset reloads nothing at the port but delays the next access, and a CORRECTION read sent again waits for the fill of 512 core cycles, beyond every latency that the interface gives.
     - serious
     - Only writes are sent again. A read acknowledged in the window is complete with the word read before the reset, and the second acknowledge of a write is absorbed without loading ``reg_rdata``.
     - unit testbench rule check, which lets such a read keep the word from before the reset only if acknowledged at the first or second edge
   * - Y5
     - A core wait that ends on a level of the view could end before the register clock has seen the reset, and one that waits for a rise could hang after both resets if the view never rose.
     - serious as worded
     - The core waits for the view to rise and then fall. The view is held by the register reset as well and rises once after any register reset ends, so the wait always ends.
     - unit testbench, both resets at every register cycle released in either order, each followed by three checked accesses
   * - Y6
     - A second core reset, or a register reset, while a write waits to be performed again leaves its outcome unstated.
     - minor
     - The pending write stays pending through further core resets and is performed after the last, and a register reset drops it. Both are stated in the interface.
     - none beyond the interface text
   * - Y7
     - An access raised a few cycles after ``rst_core_n`` rises waits for a pending write to be performed again and can exceed 8 cycles.
     - minor
     - The interface exempts accesses raised in the first 8 ``clk_reg`` cycles after ``rst_core_n`` rises from the bound.
     - a short simulation of the bridge: up to 12 cycles for an access raised in the first cycle with a write pending, normal latency from the seventh cycle on (run 45 record)

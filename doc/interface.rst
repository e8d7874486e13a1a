Homespun-CAL interface
======================

Homespun-CAL is seen from outside through four interfaces: two AXI4-Stream capture inputs from the DFE capture buffer, the weight port to the beamformer, the four-phase register port, and the scan port. This document gives what is seen at each of them, the register map, and the behaviour wherever two requests can meet on one address or resource. The arithmetic that produces the weights is given in the plan (Homespun-CAL implementation plan, section Arithmetic).

Parameters
----------

=========  =======  ==============================================================================
name       default  meaning
=========  =======  ==============================================================================
``LANES``  3        correlator lanes, 2 to 6; codes are correlated in ceil(32 / LANES) code groups
=========  =======  ==============================================================================

Ports
-----

All outputs come from flip-flops. Every input is registered in the first flip-flop behind its pin, except ``wgt_ready``, which drives the enables of the clock gates of the weight output register and the index count, and the handshake flip-flops of the weight port (valid, skid buffer count and pointers, and the end of the pass).

===============  ===  =====  ========  ======================================================================
port             dir  width  clock     function
===============  ===  =====  ========  ======================================================================
``clk_core``     in   1                core clock, 120 MHz, or 150 MHz in the 150 MHz grade
``rst_core_n``   in   1      async     core reset, active low
``clk_reg``      in   1                register clock, at most 30 MHz, asynchronous to ``clk_core``
``rst_reg_n``    in   1      async     register reset, active low
``capN_tdata``   in   32     clk_core  sample of port N (0 or 1), I in [31:16], Q in [15:0], two's complement
``capN_tvalid``  in   1      clk_core  AXI4-Stream valid
``capN_tlast``   in   1      clk_core  last sample of a subband
``capN_tuser``   in   1      clk_core  first sample of a capture block (subband 0, sample 0)
``capN_tready``  out  1      clk_core  AXI4-Stream ready
``wgt_data``     out  32     clk_core  weight, I in [31:16], Q in [15:0], two's complement
``wgt_index``    out  9      clk_core  beam in [8:6], branch in [5:0]
``wgt_valid``    out  1      clk_core  weight valid
``wgt_ready``    in   1      clk_core  weight ready
``reg_req``      in   1      clk_reg   request, level
``reg_write``    in   1      clk_reg   1 for a write, 0 for a read
``reg_addr``     in   12     clk_reg   word address
``reg_wdata``    in   32     clk_reg   write data
``reg_ack``      out  1      clk_reg   acknowledge, level
``reg_rdata``    out  32     clk_reg   read data, valid while ``reg_ack`` is high after a read
``reg_irq``      out  1      clk_reg   interrupt, level
``scan_en``      in   1                scan shift enable, 0 in functional operation
``test_mode``    in   1                test mode, 0 in functional operation
``scan_in``      in   16               scan chain inputs
``scan_out``     out  16               scan chain outputs, low unless ``test_mode`` is high
===============  ===  =====  ========  ======================================================================

Capture inputs
--------------

Each capture port is an AXI4-Stream sink. A beat transfers on a rising edge of ``clk_core`` where ``capN_tvalid`` and ``capN_tready`` are both high. A capture block is 1,024 beats: 8 subbands of 128 samples, subband 0 first. ``capN_tuser`` is high on the first beat of a block and low on every other beat. ``capN_tlast`` is high on sample 127 of each subband and low on every other beat. The two ports are independent and need not be aligned to each other.

``capN_tready`` is low while no pass is capturing. When a pass starts, the port's writer is armed and ``capN_tready`` rises in the next cycle. The writer takes beats from the port's two-entry input buffer in order, one in every cycle in which the buffer holds one:

1. Until it is aligned, it discards every beat with ``capN_tuser`` low. The first beat with ``capN_tuser`` high aligns it and is stored as sample 0 of subband 0.
2. It then stores beats 1 to 1,023 of the block in order. A stored beat other than the aligning one whose ``capN_tuser`` is high, or any stored beat, the aligning one included, whose ``capN_tlast`` differs from (sample index equal to 127), is a framing error.
3. After 1,024 stored beats the port is complete. ``capN_tready`` falls within two cycles, and beats accepted after the last stored one (at most two) stay in the input buffer in order. They are the first beats that the next pass considers. Both ports are complete 4 cycles after the later port's last beat is accepted, and correlation starts in the next cycle.

A framing error on either port ends the pass (see Pass control). The beats up to and including the offending one are consumed, later beats already accepted stay in the input buffer, and the next pass realigns on ``capN_tuser``. An abort consumes at most the beat at the head of the buffer. The beat that an abort consumes is stored, but a framing error on it is not reported, and the pass ends with ABORTED. A core reset empties the input buffers.

``capN_tready`` is held low after a core reset until the estimate and correction memories have been filled (512 cycles), even when a start has been accepted.

Weight port
-----------

The weight port is a valid/ready source. A weight transfers on a rising edge of ``clk_core`` where ``wgt_valid`` and ``wgt_ready`` are both high. Once ``wgt_valid`` is high, ``wgt_data`` and ``wgt_index`` hold until the weight transfers. The port can transfer one weight in every cycle. A pass sends 512 weights, beam 0 to beam 7, and within a beam branch 0 to branch 63, so ``wgt_index`` counts from 0 to 511. ``wgt_ready`` may be low for any number of cycles.

Register port
-------------

The register port uses a four-phase handshake on ``clk_reg``:

1. The requester sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and then raises ``reg_req``. These must hold while ``reg_req`` is high.
2. The block performs the access in the core and raises ``reg_ack``. For a read, ``reg_rdata`` holds the read word in every ``clk_reg`` cycle from the one in which ``reg_ack`` rises until ``reg_ack`` falls.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request may be raised in the cycle after ``reg_ack`` is seen low.

Counted from the ``clk_reg`` edge after which ``reg_req`` is high to the edge after which ``reg_ack`` is high, the latency is at least 4 and at most 8 cycles. The exceptions are a read of the CORRECTION window during the post-reset fill, which waits for the fill, as does the next access if a register reset cuts that read off, and an access met by a core reset or raised in the first 8 ``clk_reg`` cycles after ``rst_core_n`` rises, which the core reset holds back until the core has come out of it. An access to an address that the map does not list completes normally, reads zero and has no effect.

Register map
------------

Addresses are word addresses. Fields not listed read zero and ignore writes.

The map differs between the revisions in two places. In the base and the clip-handling revision, CTRL[3] reads zero and ignores writes, and 0x009 is not in the map. The clip-status revision has CTRL[3] CLIP_WRITE and CLIP at 0x009, as the Homespun-CAL clip-status revision document gives them.

=============  ==========  ======  ====================================================================
address        name        access  function
=============  ==========  ======  ====================================================================
0x000          CTRL        RW      control, see below
0x001          COMMAND     W       start and abort, reads zero
0x002          STATUS      R/W1C   status, see below
0x003          TARGET      RW      target magnitude, 32 bits unsigned, reset 0
0x004          MIN_MAG     RW      minimum mean magnitude, 32 bits unsigned, reset 0
0x005          SMOOTH      RW      [2:0] smoothing shift k, reset 0
0x006          PASS_COUNT  R       [15:0] passes done since the core reset, wraps
0x007          SKIP_COUNT  R       [6:0] branches kept in the running pass so far, or in the last pass
                                   once it has ended, cleared when a pass starts
0x008          INFO        R       [3:0] LANES, [12:8] code groups per subband
0x009          CLIP        R       clip flags of the last pass, clip-status revision only (see below)
0x100 - 0x17F  CORRECTION  R       correction memory, two words per branch (window)
0x400 - 0x5FF  NOMINAL     RW      nominal weights, one word per weight (window)
0x800 - 0xFFF  CODE        RW      reference codes, two chips per word (window)
=============  ==========  ======  ====================================================================

CTRL

===  ============  =====  =============================================
bit  name          reset  function
===  ============  =====  =============================================
0    CONTINUOUS    0      start the next pass as soon as a pass is done
1    IRQ_DONE_EN   0      ``reg_irq`` follows STATUS.DONE
2    IRQ_ERROR_EN  0      ``reg_irq`` follows STATUS.FRAME_ERROR
3    CLIP_WRITE    0      clip-status revision only, reads zero in the
                          base and the clip-handling revision
===  ============  =====  =============================================

COMMAND

===  =====  ==========================================================================
bit  name   function
===  =====  ==========================================================================
0    START  starts a pass when none runs, ignored and sets ACCESS_ERROR while one runs
            and in the cycle between DONE and a continuous restart
1    ABORT  ends a running pass; no effect when none runs
===  =====  ==========================================================================

A write with both bits set while a pass runs aborts it and sets no access error. While no pass runs, the same write starts a pass.

STATUS

===  ============  ======  ================================================================
bit  name          access  function
===  ============  ======  ================================================================
0    BUSY          R       a pass runs
1    DONE          W1C     a pass has ended with all 512 weights sent
2    FRAME_ERROR   W1C     a pass has ended on a framing error
3    ACCESS_ERROR  W1C     a start was refused, or a closed window was accessed
4    ABORTED       W1C     a pass has ended on an abort
5    FILLING       R       the post-reset fill of the estimate and correction memories runs
===  ============  ======  ================================================================

A write of 1 to a W1C bit in the cycle in which that bit is set leaves it set.

``reg_irq`` is high while (DONE and IRQ_DONE_EN) or (FRAME_ERROR and IRQ_ERROR_EN). It follows the core's level through a two-flop synchronizer in ``clk_reg``, so it rises within 3 ``clk_reg`` cycles of the status bit.

CORRECTION window (read only). For branch b, word 0x100 + 2b holds the correction factor, I in [31:16] and Q in [15:0] (Q2.14, two's complement), and word 0x101 + 2b holds the smoothed phase offset in [31:16] (binary angle, 65,536 to a turn) and the smoothed delay in [15:0] (binary angle per subband, two's complement). Writes have no effect.

NOMINAL window. Word 0x400 + 64 x beam + branch holds the nominal weight of that beam and branch, I in [31:16] and Q in [15:0], two's complement.

CODE window. Word 0x800 + 64 x code + chip / 2 holds chips 2n (in [15:0]) and 2n + 1 (in [31:16]) of the code, for n = chip / 2. Each chip holds I in its upper byte and Q in its lower byte, two's complement.

Windows and a running pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The windows are closed while a pass runs (STATUS.BUSY high). An access to a closed window completes with its normal handshake, reads zero, has no effect, and sets ACCESS_ERROR. CTRL, COMMAND, STATUS, TARGET, MIN_MAG, SMOOTH and the counters can be accessed at any time.

The solver reads TARGET, MIN_MAG and SMOOTH for each branch as it solves it. A write to one of them during a pass therefore applies to the branches solved after it, and which branches of that pass see the new value is not specified. A write of CONTINUOUS during a pass decides whether that pass is followed by another, and the restart follows the value that CONTINUOUS holds in the cycle after the last weight transfers. Clearing it during a pass gives exactly one more DONE.

A read of the CORRECTION window during the post-reset fill, while no pass runs, is acknowledged after the fill has ended and returns the filled value. Once a pass runs the window is closed, also during the fill. Other accesses during the fill complete at once.

Pass control
------------

A pass is started by COMMAND.START, or by the end of a pass with CONTINUOUS set. It runs as follows:

1. Capture. Both capture ports are armed and take one block each as described above.
2. Correlation. When both ports are complete, every subband of port 0 and then of port 1 is correlated against the 32 codes. Each estimate is written to the estimate memory.
3. Solve. Each branch is solved once its eight estimates are written. Port 0 branches are solved while port 1 is correlated.
4. Renormalization. When all 64 branches are solved, the 512 weights are sent on the weight port.
5. Done. Three cycles after the last weight transfers, STATUS.BUSY falls and STATUS.DONE is set, and PASS_COUNT counts up.

A branch keeps its correction unchanged, and is counted in SKIP_COUNT, when any of its eight estimates holds the no-estimate value or its mean magnitude is below MIN_MAG or zero.

A framing error ends the pass before any estimate is written. STATUS.BUSY falls and FRAME_ERROR is set at most 8 cycles after the offending beat is accepted, or after the pass starts for a beat that an earlier pass left in the input buffer. No estimate, correction or weight is written or sent. CONTINUOUS does not restart the block after a framing error.

An abort ends the pass as follows. Both ``capN_tready`` fall. Correlation stops, estimates already written stay, and the results of one code group already in the lanes may still be written. Corrections already written stay, and no further correction is written. A weight already offered on the weight port stays valid until it transfers, and the weights that would have followed it are not sent. The pass then ends. STATUS.BUSY falls and ABORTED is set at most 24 cycles after the abort arrives, or at most 8 cycles after the offered weight transfers if that is later. No DONE is set, and CONTINUOUS does not start another pass. This holds for the last weight too, so an abort that arrives while weight 511 is offered ends the pass with ABORTED once that weight transfers, and sets no DONE.

When two events meet in one cycle, a framing error takes precedence over an abort, and the acceptance of the last weight (DONE) takes precedence over an abort. An abort that arrives while no pass runs has no effect, and this includes the one cycle between a DONE and the start of the next pass in continuous operation. Continuous operation is therefore stopped by clearing CONTINUOUS, and a pass that then still runs can be aborted.

Update time. From the rising edge on which the last capture sample of a pass is accepted to the rising edge on which its last weight is accepted with ``wgt_ready`` held high, a pass takes at most 2,048 x ceil(32 / LANES) + 2,116 cycles. The figure for each value of LANES is derived in the plan.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own clock. Each must be held low for at least 4 cycles of its own clock (33.4 ns for ``rst_core_n`` at 120 MHz and 26.7 ns at 150 MHz, 133.4 ns for ``rst_reg_n`` at 30 MHz). No port accepts a transfer while the logic behind it is in reset.

Core reset alone (``rst_core_n``)
   Every pass ends without status. The capture input buffers are emptied, ``capN_tready`` and ``wgt_valid`` fall, and CTRL, TARGET, MIN_MAG, SMOOTH, STATUS and the counters return to their reset values. The estimate memory is then filled with the no-estimate value (I = Q = 0x80000000) in 512 cycles, and the correction memory with unity corrections (factor 16,384 + 0j, phase 0, delay 0) in 64 cycles. The next solve of every branch loads its fit without smoothing. The code and nominal-weight memories keep their contents, because their address, data and enable registers have no reset and change only on clock edges. A register access whose acknowledge has not reached the register port when the core reset is asserted is performed after the reset ends, and one acknowledged before then is not performed again. The register clock sees a core reset two edges after it is asserted, so the acknowledge of an access that the core performed before the reset can still rise at the first or second rising edge of ``clk_reg`` after ``rst_core_n`` falls. A write acknowledged in this way is performed again after the reset, without a second acknowledge, and the next access is taken only when that has completed. A read acknowledged in this way returns the word read before the reset and is complete. Where ``rst_core_n`` falls less than one ``clk_core`` period before the first of these edges, an acknowledge at that edge may be taken as before or as after the reset. A write that the core had already performed is therefore performed a second time, which only matters for COMMAND.START: the pass that the first start began is ended by the reset, and the second start begins a new one. After the reset ends, the core performs no register access until the register clock has seen the release, 4 to 5 ``clk_reg`` cycles after ``rst_core_n`` rises. A write still to be performed again at a further core reset is performed after the last one. A start that the core performs after the reset is accepted, also during the fill.

Register reset alone (``rst_reg_n``)
   ``reg_ack`` falls, and ``reg_irq`` falls until the synchronizer has sampled the core's level again, at most 6 ``clk_reg`` cycles after ``rst_reg_n`` rises. The core keeps running. An access that had reached the core is completed there, so a write takes effect, but its acknowledge is not passed to ``reg_ack``. An access that no core reset holds back has reached the core once ``reg_req`` has been high at three rising edges of ``clk_reg``. An access met earlier may or may not take effect. The register port takes a new request once the core has dropped that acknowledge, within the minimum reset length. The held address, data, direction and read-data registers have no reset and change only when a new access is taken.

Both resets together
   The effects of both, in any order of release. An access that a core reset holds back is dropped, neither performed nor acknowledged, if ``rst_reg_n`` is asserted while ``rst_core_n`` is still low. If ``rst_reg_n`` is asserted after ``rst_core_n`` has risen but before that access is acknowledged, the access may or may not take effect, and a write that a core reset left to be performed again is dropped if ``rst_reg_n`` is asserted before it has been. A write to the code or nominal-weight memory that the core performed before the core reset keeps its effect.

Scan
----

``scan_in[k]`` and ``scan_out[k]`` are the ends of scan chain k. Chains 0 to 14 hold ``clk_core`` flip-flops and chain 15 the ``clk_reg`` flip-flops. With ``test_mode`` high, the reset synchronizers and clock gates are bypassed, so the resets and clocks reach every flip-flop directly. With ``scan_en`` high, every chain shifts by one flip-flop on each rising edge of its clock. ``scan_out[k]`` is low while ``test_mode`` is low.

Homespun-CAL implementation plan
================================

Homespun-CAL keeps the eight broad beams of a 64-branch massive-MIMO radio unit in shape as the gain and phase of each transmit branch drift. Every branch sends its own 128-chip orthogonal code. Two coupler-path receivers, each shared by 32 branches, return the summed signal to the block, which captures 128 samples in each of 8 calibration subbands on both ports, correlates every subband against the 32 codes, fits a phase offset and a delay for each branch across the subbands, smooths the result into a per-branch correction, and sends 512 corrected and renormalized weights (8 beams of 64 branches) to the beamformer.

The block is implemented flat, as one level ``homespun_cal``, in IHP SG13G2 with the kit's single-port SRAMs. It comes in two speed grades, 120 MHz and 150 MHz in ``clk_core``, from one RTL, one netlist and one layout (Speed grade: 150 MHz). Ports, registers and the behaviour seen at them are given in the Homespun-CAL interface document.

Units
-----

====================  ===================================  ===========================  ============================================================
unit                  modules                              memories                     function
====================  ===================================  ===========================  ============================================================
capture writer        ``cal_capture``                      4 x 512x32 capture banks     input buffers, block alignment, framing check, bank writes
sequencer             ``cal_sequencer``                                                 pass control, correlation schedule
correlator bank       ``cal_correlator``, ``cal_xbar``,    8 x 512x16 reference banks   sample broadcast, bank crossbar, complex multiply-accumulate
                      ``cal_lane`` x LANES
estimate memory       ``cal_estimate``                     1 x 512x64                   post-reset fill, lane result writes, solver reads
least-squares solver  ``cal_solver``, ``cal_cordic``       1 x 64x64 correction memory  magnitude and phase, fit, gain, smoothing
weight renormalizer   ``cal_renorm``                       1 x 512x32 nominal weights   correction, beam peak, rescale, weight port
register port         ``cal_reg_bridge``, ``cal_regs``                                  ``clk_reg`` front end, crossing, configuration and status
wrappers              ``cal_sram_*``, ``cal_clock_gate``,                               kit SRAMs, clock gate cell, synchronizers,
                      ``cal_sync``, ``cal_reset_sync``,                                 scan output gates
                      ``cal_scan_out``
====================  ===================================  ===========================  ============================================================

Memories
--------

===============================  ===========================  ===============================================================
memory                           address                      word
===============================  ===========================  ===============================================================
capture bank {port, subband[2]}  {subband[1:0], sample[6:0]}  sample, I in [31:16], Q in [15:0]
reference bank code[2:0]         {code[4:3], chip[6:0]}       chip, I in [15:8], Q in [7:0]
estimate                         {branch[5:0], subband[2:0]}  correlation, I in [63:32], Q in [31:0]
correction                       branch[5:0]                  factor I [63:48], factor Q [47:32], phase [31:16], delay [15:0]
nominal weights                  {beam[2:0], branch[5:0]}     weight, I in [31:16], Q in [15:0]
===============================  ===========================  ===============================================================

Branch b of port p uses code c, where b = 32 p + c. Because a code's reference bank is its three low bits, any LANES consecutive codes lie in different banks, so the crossbar never meets a bank conflict.

Arithmetic
----------

All quantities are two's complement integers unless called unsigned. ``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``sat16`` clamps to -32,768 .. 32,767, and ``wrap16`` reduces modulo 65,536 into -32,768 .. 32,767. An angle is a binary angle: 65,536 units to a turn at 16 bits, 1,048,576 at 20 bits. The reference model (``model/``) follows this section exactly, and the RTL must match it bit for bit.

Correlation
~~~~~~~~~~~

For port p, subband s and code c, with samples x_k = (xI, xQ) and chips c_k = (cI, cQ), k = 0 .. 127, the estimate is the sum of the sample times the conjugate chip:

- I = sum over k of (xI cI + xQ cQ)
- Q = sum over k of (xQ cI - xI cQ)

Each product term is at most 2^22 in magnitude, so a term pair fits 25 bits and a sum of 128 lies within +/- 2^30. The estimate of branch 32 p + c and subband s is written as 32-bit I and Q. The value I = Q = 0x80000000 (-2^31) cannot be produced by a lane and marks an entry that holds no estimate.

Magnitude and phase
~~~~~~~~~~~~~~~~~~~

Each estimate (I, Q) is converted by a CORDIC in vectoring mode with 16 iterations, on 34-bit x and y and a 20-bit angle z:

1. If I < 0, then x = -I, y = -Q and z = 524,288 (half a turn). Otherwise x = I, y = Q and z = 0.
2. For i = 0 to 15: if y >= 0, then x, y, z = x + (y >>> i), y - (x >>> i), z + A_i; otherwise x, y, z = x - (y >>> i), y + (x >>> i), z - A_i. z is taken modulo 2^20.
3. The magnitude m is the final x (it carries the CORDIC gain of about 1.64676), and the phase is theta = ((z + 8) >> 4) modulo 65,536.

The angle table A_i (20-bit units, the rounded value of atan(2^-i) x 2^20 / 2 pi):

== ======= == ====== == ===== == ===
i  A_i     i  A_i    i  A_i   i  A_i
== ======= == ====== == ===== == ===
0  131,072 4  10,417 8  652   12 41
1  77,376  5  5,213  9  326   13 20
2  40,884  6  2,607  10 163   14 10
3  20,753  7  1,304  11 81    15 5
== ======= == ====== == ===== == ===

Fit
~~~

The eight phases theta_0 .. theta_7 of a branch are unwrapped across the subbands: phi_0 is theta_0 read as a signed 16-bit value, and phi_s = phi_(s-1) + wrap16(theta_s - theta_(s-1)) for s = 1 .. 7. The fixed pseudo-inverse of the straight-line fit over the subband centres s - 3.5 then gives:

- S0 = sum of phi_s, and the phase offset theta_fit = (S0 >>> 3) modulo 65,536
- S1 = sum of (2 s - 7) phi_s, and the delay tau_fit = sat16((780 S1 + 32,768) >>> 16), in 16-bit angle units per subband (780 / 65,536 stands for 1 / 84)

The mean magnitude is M = (sum of m_s) >> 3, unsigned. The branch is skipped (its correction is kept, and SKIP_COUNT counts it) when any of its eight estimates has I or Q equal to 0x80000000, or when M is zero or below MIN_MAG.

Correction factor
~~~~~~~~~~~~~~~~~

The gain is g = min(32,767, floor(TARGET x 2^14 / M)), with TARGET unsigned. The factor is g rotated by -theta_fit, formed by the same CORDIC in rotation mode:

1. a = (-theta_fit) modulo 65,536. If bits 15 and 14 of a are equal, then x = g, y = 0 and z = 16 a; otherwise x = -g, y = 0 and z = 16 ((a + 32,768) modulo 65,536). z is a 20-bit angle read as signed.
2. For i = 0 to 15: if z >= 0, then x, y, z = x - (y >>> i), y + (x >>> i), z - A_i; otherwise x, y, z = x + (y >>> i), y - (x >>> i), z + A_i.
3. The fitted factor is c_fit = (sat16(x), sat16(y)), in Q2.14 (16,384 is 1.0).

Because M carries the CORDIC gain and the rotation applies it again, the gain cancels: the factor's magnitude is TARGET / abs(h) in Q2.14, where abs(h) is the branch's mean correlation magnitude. TARGET is therefore the correlation magnitude at which a branch needs no gain correction.

Smoothing
~~~~~~~~~

With k = SMOOTH[2:0], and the old correction word (cI, cQ, theta, tau) read from the correction memory:

- If k = 0, or the branch has not been solved since the core reset, the new word is (c_fit, theta_fit, tau_fit).
- Otherwise the factor is smoothed in Cartesian form, cI + ((cI_fit - cI) >>> k) and likewise for Q, so that it moves the short way along the chord. The phase is smoothed by the wrapped difference, (theta + (wrap16(theta_fit - theta) >>> k)) modulo 65,536, and the delay linearly, tau + ((tau_fit - tau) >>> k).

The differences are formed on 17 bits, so no intermediate value overflows. After a core reset the correction memory holds (16,384, 0, 0, 0) for every branch.

Renormalization
~~~~~~~~~~~~~~~

For beam m, each nominal weight w = (wI, wQ) of branch b is multiplied by the branch's factor c = (cI, cQ):

- pI = (wI cI - wQ cQ) >>> 14
- pQ = (wI cQ + wQ cI) >>> 14

Each lies within +/- 2^17. The beam peak is P = the largest of abs(pI) and abs(pQ) over the 64 branches of the beam. The scale is s = 0 if P = 0, and otherwise s = min(2^24 - 1, floor(32,767 x 2^16 / P)), unsigned. The weight sent is (sat16((pI s + 32,768) >>> 16), sat16((pQ s + 32,768) >>> 16)). The largest component of the beam then lies within two of full scale (32,767), unless P < 128, and every weight of the beam is scaled by the same real factor, which preserves the beam pattern.

Size
----

``LANES`` is the size parameter. Trial synthesis at every lane count from 2 to 6 gave 30,098 to 43,041 logic cells (the sign-off's count, buffers and tie cells apart), about 3,300 a lane. Three lanes give 33,404 logic cells, the count nearest the planned 32,000, so ``LANES`` is 3. These counts were made with the kit's revision 0.1.4 cell Liberty. On the 0.1.3 views that every step now reads, the same RTL gives 33,837 logic cells at sign-off. By unit at three lanes, with inverters also set apart: correlator 9,171, renormalizer 9,421, solver 8,387, capture writer 1,110, registers and bridge 849, estimate memory 406, sequencer 141. The synthesis run record gives the full table.

Pass and update time
--------------------

A pass captures one block on each port, correlates port 0 and then port 1, subband by subband, in ceil(32 / LANES) code groups of 128 cycles each, back to back, solves each branch once its subband-7 estimate is written, and renormalizes the 512 weights when all 64 branches are solved. Every sample is broadcast once per code group, so correlation takes 2,048 x ceil(32 / LANES) cycles.

The update time runs from the last capture sample accepted to the last weight accepted with ``wgt_ready`` high. The part outside correlation is bounded by 2,116 cycles at every lane count (the specification's 18,500 cycles at four lanes less 16,384 of correlation). It is made of the pipeline fill (about 9 cycles), the tail of the solver after the last code group, and the renormalization of 8 beams of about 64 + 24 + 64 + 8 cycles each (about 1,300).

The solver must complete a branch every 40 cycles when branches are queued: eight vectoring conversions and one rotation of the folded CORDIC take 36 cycles, and the estimate reads, the divider and the correction read-modify-write overlap them. Port 0 branches are solved during port 1 correlation. The branches of port 1 become ready during its subband 7, LANES of them at the end of each code group, so at more than two lanes the solver falls behind the correlator and its tail grows with LANES. With 40 cycles a branch:

=====  ===========  ===========  ===========  =============  =======  =====
LANES  code groups  correlation  solver tail  renormalizing  outside  bound
=====  ===========  ===========  ===========  =============  =======  =====
2      16           32,768       90           1,296          1,386    2,116
3      11           22,528       100          1,296          1,396    2,116
4      8            16,384       396          1,296          1,692    2,116
5      7            14,336       525          1,296          1,821    2,116
6      6            12,288       654          1,296          1,950    2,116
=====  ===========  ===========  ===========  =============  =======  =====

The testbench measures the figure in its sustained workload, and a regression runs it at every lane count. At three lanes the workload run of the testbench takes 23,924 cycles, 1,396 outside correlation, against 23,914 and 1,386 in release 1.6. The row for three lanes gives the measured figure. At two lanes the regression measures 1,386 outside correlation.

The CORDIC is a ring of four stages with one micro-rotation in each, because the sign-dependent add of one iteration is all that fits a stage at 6.666 ns. Four conversions share the ring, one in each stage, and each goes round it four times. A conversion therefore still leaves every 4 cycles, but 16 cycles after it entered, where the two stages of two iterations each in release 1.6 took 8. The results are the same bit for bit.

Lane pipeline
-------------

The sequencer issues one correlation step a cycle (port, subband, code group and chip index, cycle S). Each memory wrapper registers its request at the macro's pins and its read data at the macro's pin edge, so a request gives data three cycles later.

=====  =====  ==============================================================================================
stage  cycle  work
=====  =====  ==============================================================================================
R-1    S+1    capture address register at the capture bank's pins
R0     S+2    shared chip index and per-bank row registers at the reference banks' pins
R1     S+3    capture sample in its pin-edge register, bank select
R2     S+4    reference chips in their pin-edge registers, sample in the first broadcast register
R3     S+5    crossbar output in the lane's chip register, sample in the second broadcast register, multiply
R4     S+6    final adds, 25 bits
R5     S+7    32-bit accumulate, loaded instead of added on chip 0
R6     S+8    result registers load from the totals after chip 127
R7     S+9    ``result_valid`` and the group tag at the estimate memory
=====  =====  ==============================================================================================

A reference read reaches the accumulator in 5 cycles and a capture read in 6, inside the 6 that the architecture allows, and each accumulate completes in one cycle with only the load multiplexer and the add in it. In the cycle after a code group's last accumulate, each lane's totals load its result registers, whose clock gate is enabled by a register of the step pipe. ``result_valid`` follows one cycle later, and the estimate memory writes the LANES results in the next LANES cycles. The result registers read only the totals, so the accumulate loop of term, sum and total can be placed together in the lane. Lanes whose code is 32 or more run but are not written.

The broadcast and crossbar registers are duplicated per lane and kept through synthesis, so each lane's inputs are driven locally. The accumulate enable and the chip-0 select are copied the same way. Each half of a lane (I and Q) has its own pair of registers, loaded from the shared step pipe in S+6, so that the 32 load multiplexers and enables of the half are driven from a register beside them. The lane clock runs through S+8 so that the result registers can load.

Because the reference bank is the code's three low bits, bank b serves lane l = (b - g x LANES) mod 8 in code group g, when l < LANES and g x LANES + l < 32. Each bank has its own 2-bit row register, loaded with the row (code bits 4 and 3) of the code that it serves, so a group that straddles a multiple of 8 codes (at 3, 5 and 6 lanes) reads the right codes.

Timing views
------------

Every step, from synthesis through layout to the hand-off timing models, reads the timing views that the sign-off reads. The standard cells are timed with the flow installation's IHP platform Liberty, revision 0.1.3 of ``sg13g2_stdcell``, at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The SRAMs are timed with the kit's Liberty at the same slow and typical corners and at 1.32 V, -55 C, the kit's nearest to the fast one. The kit's revision 0.1.4 cell views are read by no step.

Speed grade: 150 MHz
--------------------

Release 2.0 adds a 150 MHz grade. Each revision has one RTL, one netlist and one layout, built for 6.666 ns, and each is signed off at 8.333 ns and at 6.666 ns. Both grades read the same constraint files. The core period comes from the variable ``CORE_PERIOD``, which the sign-off configurations of the 150 MHz grade set to 6.666 in both modes (Homespun-CAL timing constraints, Modes). The flow sets it from ``flow_core_period`` in the flow settings, so synthesis and every layout stage time the design at 6.666 ns.

==========================  =================================  =====================================
item                        120 MHz                            150 MHz
==========================  =================================  =====================================
``clk_core`` period         8.333 ns                           6.666 ns
sign-off configuration      ``signoff/REVISION.toml``          ``signoff/REVISION_150.toml``
design description          ``clk_core`` at 8.333 ns           ``clk_core`` at 6.666 ns
hand-off SDC                ``homespun_cal.MODE.sdc``          ``homespun_cal_150.MODE.sdc``
==========================  =================================  =====================================

The 150 MHz configurations and design descriptions are written by ``scripts/speed_grade.py`` from the 120 MHz ones and differ from them only as above, which ``make speed-grade`` checks. The crossing and raw reset bounds are one core period of the grade, and the inside budgets of the core ports are 1.667 ns shorter at 150 MHz (Homespun-CAL timing constraints). Everything else is the same in both grades: the 5% derates, the uncertainty on ``clk_core`` (0.25 ns for setup, 0.05 ns for hold), the port delays, which are given in ns, ``clk_reg`` at 33.333 ns and scan shift at 40 ns. Because one layout serves both grades, every figure of the layout that depends on the period (SRAM clock lead, design budget, hold guard, setup margins) is sized at 6.666 ns, and the 120 MHz sign-off has 1.667 ns more on every path of ``clk_core``.

Bound
~~~~~

Run 41 timed the signed-off layouts of release 1.6 at 6.666 ns. The base missed setup at the slow corner by 0.599 ns on 583 ends, in four groups: logic depth in the renormalizer, the CORDIC and the lanes' accumulate, the ``wgt_ready`` input, and the SRAM reads. Hold does not depend on the period, and reset recovery into the estimate memory's lane slots, the closest recovery check, kept +0.278 ns.

Paths between registers are designed to 5.1 ns of logic and wire. With 0.33 ns of clock to output, a path of 5.1 ns arrives at 1.05 x (0.33 + 5.1) = 5.70 ns, against 6.666 - 0.25 - 0.32 = 6.096 ns required with 0.32 ns of setup. That leaves 0.39 ns, of which routing takes about 0.12 ns and local skew 0.1 ns, so the path keeps +0.17 ns. Synthesis aims at (5.1 + 0.33 + 0.32 + 0.25) / 6.666 = 0.90 of the period (``synth_period_share``). A budget of 5.4 ns would leave only +0.08 ns before routing and -0.14 ns after it (Homespun-CAL design review, Release 2.0: the 150 MHz speed grade). Where the logic alone is too deep, the RTL was changed: the CORDIC does one micro-rotation per stage (Pass and update time), and the lanes drive their accumulate controls from a register in each half and load the results a cycle later (Lane pipeline).

``wgt_ready`` has 4.2 ns of outside delay, counted from the mean clock arrival (1.644 ns at slow in sign-off run 40). In release 1.6 it reached the load enables of the weight output register and the skid buffer, whose setup at the clock pin was 0.836 ns in the release's model, so it had to arrive by 6.666 - 0.25 - 0.836 = 5.580 ns and arrived at 1.644 + 4.2 = 5.844 ns. It now reaches only clock gate enables and the handshake flip-flops (Clocks, resets and test). A registered ready would have changed the port's behaviour and was ruled out (Homespun-CAL design review, R7).

The SRAM reads are met in the layout by the clock lead (SRAM timing).

SRAM timing
-----------

At the slow corner the kit's SRAMs take 5.2 ns (64x64) to 6.6 ns (512x64) from clock to read data. Every read data bit therefore goes straight into a flip-flop at the macro's pin edge, with no logic ahead of it, and the read data feeds nothing else. The macros' hold requirement on address, data and enables is large (about 0.95 ns on the address at the slow corner, 0.37 ns at the fast one) against a scan flip-flop's clock-to-output of about 0.3 ns. The clock tree therefore delivers every SRAM clock pin ahead of the registers that drive its inputs and capture its outputs. That gains read setup and input hold at once, and costs input setup. Hold padding that remains is counted per pin channel.

The lead is sized at 6.666 ns, where the reads are tightest, and the same layout serves both grades. The estimate memory (512x64) is the slowest read. It takes 6.48 ns at 0.2 ns of clock slew and 5 fF on the data pin, 6.81 ns with the 5% derate, and its read-data registers (``sg13g2_sdfrbpq_1``) need 0.30 to 0.34 ns of setup at the slow corner. With 0.33 ns of setup and 0.25 ns of uncertainty it needs a lead of

   6.81 + 0.33 + 0.25 - 6.666 = 0.72 ns.

About 0.05 ns of derate on the clock branches that the macro and its registers do not share, and 0.1 ns of margin, bring that to 0.87 ns. The macro inputs lose what the lead gains, and at 1.15 ns they still keep 3.9 ns at 6.666 ns. The window is therefore:

=============================================  ===============================
figure                                         at the slow corner
=============================================  ===============================
lead of every SRAM clock pin, both grades      0.95 to 1.15 ns
lead aimed at when the tree is built           1.00 ns
lead aimed at when trimmed on global routes    1.21 ns (1.05 x 1.15)
clock slew at every SRAM clock pin             at most 0.2 ns
=============================================  ===============================

The window is given once, in the flow settings (``sram_clock_window``), and the clock check reads it from there. The tree aims 0.05 ns under the window's middle, because leads read on placement estimates came out about that much shorter than on the extracted layout. The global routes read the clock delays 1.15 times as long as the extraction on average (run 08), so the trim aims at the middle scaled by that. The slew limit keeps the read time at its characterized figure. In run 42a a ``sg13g2_buf_16`` at the south edge drove 850 um of clock wire to the estimate memory, whose pin saw 0.74 ns of slew, and the read came out 0.5 ns slower.

The pin registers have no reset. They change only on clock edges, so an asynchronous reset never moves a macro pin inside its hold window, and the code and nominal-weight memories keep their contents through a core reset.

SRAM pin gates
--------------

Each SRAM wrapper registers the macro's inputs and its read data. The enable registers run on the wrapper's clock, and the address, write data and read data sit behind clock gates whose enables come from the wrapper's request or from a flip-flop:

===========================================================  =====================================================  ==============================
registers                                                    gate enable                                            between accesses
===========================================================  =====================================================  ==============================
``select_q``, ``write_q``, ``read_q`` (A_MEN, A_WEN, A_REN)  none                                                   low
``address_q``, ``write_data_q`` (A_ADDR, A_DIN)              ``select``, the wrapper's request                      hold the last access
read data, each 16-bit word                                  ``read_done``, which is ``read_q`` one cycle later     hold the last read word
===========================================================  =====================================================  ==============================

The macro ignores A_ADDR while A_MEN is low and A_DIN while A_WEN is low, so the address and write data need to load only with an access. The macro changes A_DOUT only at a clock edge where A_MEN and A_REN are high, and then holds it through writes and idle cycles until the next read. The source for this is the kit's SRAM Verilog model, whose output register loads on a read, or on a write with A_REN also high, which no wrapper drives. Each read word therefore loads in the cycle after a read, while A_DOUT carries the new word, and keeps it until the next read. Each wrapper asserts ``!read_q |=> $stable(macro_out)``, so that a macro model or a change that breaks the hold fails in simulation.

Release 1.2 enabled these gates by compares, of the address and write data with their registers and of each read word with A_DOUT. The read-word compare put three levels of logic after the macro's read, in front of a gate whose clock arrives before the macro's, and a fault in one compare bit lost only a load that no test reached (Homespun-CAL design review, Pin gates by access).

The gating proof holds this RTL against that of release 1.2 with ``scan_en`` and ``test_mode`` at 0, from a reset of both clocks. It claims that every output other than ``reg_rdata`` and the A_MEN, A_WEN and A_REN of every macro are equal in every cycle, that A_ADDR is equal while A_MEN is high and A_DIN while A_WEN is high, and that ``reg_rdata`` is equal whenever ``reg_ack`` answers a read. Both designs see the same macro outputs, which may change only in the cycle after a read and are otherwise unconstrained. Nothing is assumed of the starting value of a macro output or of a read-data register. ``reg_rdata`` is masked because neither is reset. Before a macro's first read the read words of release 1.2 follow A_DOUT while the new ones keep their power-up value, and the register read data that a window write acknowledges is taken from them. The interface defines ``reg_rdata`` only after a read. This proof of the whole block ends undecided within its budget (Homespun-CAL design review, Pin gates by access).

Because the wrappers are the only files that changed, each is also proved alone against its release 1.2 form. Both forms run side by side from free starting states, on the same inputs and one macro model that returns a free word on each read and holds it until the next. From the first clock edge A_MEN, A_WEN and A_REN are equal, A_ADDR while A_MEN is high and A_DIN while A_WEN is high, and from the cycle after the first read has reached the read-data registers the read data is equal. For the solver the clock gates are read as their enables, which is the function of the latch gate. What the wrapper proofs leave to the whole-block proof is that no output other than ``reg_rdata`` uses read data before the macro's first read. Every consumer samples read data only after its own read, and the testbench, which runs from random starting states too, stands for that part.

Clocks, resets and test
-----------------------

``clk_core`` clocks every datapath register and every SRAM. ``clk_reg`` clocks only the register front end. The two clocks are asynchronous. The front end holds address, data and direction in registers without reset and raises a level request, which a two-flop synchronizer brings into ``clk_core``. The core performs the access, holds the read data in a register without reset, and raises a level acknowledge that returns the same way. ``reg_irq`` is a synchronized copy of a core status level. The synchronizers and the ``reg_ack`` and ``reg_irq`` output registers run on the ungated ``clk_reg``, and only the held registers are gated. Every crossing path is bounded by a maximum delay of one core period, with its hold check removed (Homespun-CAL constraints).

A core reset reaches ``clk_reg`` through a reset synchronizer of its own, which stretches a reset of any length over two register edges, and a two-flop synchronizer behind it. The front end's flip-flops therefore see the core reset change at one edge, the third after ``rst_core_n`` falls, and apart from the first stages of the acknowledge and interrupt synchronizers none reads a level that a core reset clears between its edges. The acknowledge synchronizer is reset by ``rst_reg_n`` alone. An acknowledge taken at that third edge or at one of the two before it may belong to an access that the core performed before the reset. The front end sends such a write to the core again, absorbs its second acknowledge without loading the read data, and takes no new access until then. Such a read is complete, since its word has been returned. A write still to be sent again stays pending through further core resets, and a register reset drops it. After its reset the core starts no access until the register clock's view of the reset has risen and fallen, seen through a two-flop synchronizer, by which time the front end has decided what to send again. That view is also held by the register reset and rises once after any register reset ends, so the wait always ends.

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock. The minimum reset length of 4 cycles of the own clock lets every control register clear, lets every SRAM pin register load its reset-state request on at least one clock edge, and, for ``rst_reg_n``, lets the core see the request fall and drop an acknowledge that was high (three core cycles, well inside one register cycle). After ``rst_core_n`` the estimate memory is filled with the no-estimate value in 512 cycles and the correction memory with unity corrections in 64 cycles. The capture ports stay closed until the fill ends, which is why a start is accepted as soon as the core performs it after the reset.

Clock gates (``cal_clock_gate`` on the kit's ``sg13g2_slgcp_1``) sit at two levels. Each capture port, each lane, the CORDIC, the solver, the renormalizer and the register front end's held registers have a gate of the unit. Below those, every group of registers that holds its value for most of the workload has a gate whose enable is true whenever the group loads a value that is used. The SRAM pin registers load with each access and hold between accesses (SRAM pin gates), and the SRAM read data has a gate for each word of 16 bits. The test enable of every gate is ``scan_en`` or ``test_mode``. The block holds 64 gates:

===========================================================================================  ==========  =============================================================================
registers                                                                                    flip-flops  enable
===========================================================================================  ==========  =============================================================================
each capture port, lane, CORDIC, solver and renormalizer, and the held register-port fields  32 to 548   the unit has work (as in release 1.1)
SRAM address and write data, each macro                                                      25 to 73    the wrapper's request
SRAM read data, each 16-bit word                                                             16          the cycle after a read
``TARGET``, ``MIN_MAG`` and ``SMOOTH``                                                       67          a write to one of them
pass and skip counts                                                                         23          done, pass start or a skipped branch
window fields of the register file                                                           44          an access request
register read data in the core                                                               32          an access request or a window acknowledge
code window fields of the correlator                                                         43          ``code_req``
code read data of the correlator                                                             32          the two cycles that capture its halves
lane results                                                                                 64 a lane   the cycle after a code group's last accumulate, from a register of the step pipe
weight output register and ``wgt_index``                                                     41          no weight on offer, or ``wgt_ready``
each skid buffer entry                                                                       32          a weight stored at that entry
weight index count (``sent``)                                                                9           a pass start or a weight sent
===========================================================================================  ==========  =============================================================================

The renormalizer's weight port is built so that ``wgt_ready``, which arrives 4.2 ns after the clock edge, reaches only the enables of the weight output register's gate and of the index count's gate, and the handshake flip-flops (``wgt_valid``, the skid count and pointers, and the end of the pass). Every multiplexer select in front of those registers is a register. Each accepted weight is written into the skid entry at the write pointer, also one that goes straight out, so that the write does not wait for ``wgt_ready``, and the end of the pass is selected by ``wgt_ready`` last. The behaviour at the port is that of release 1.6.

The select, write and read enable registers of each SRAM and ``read_done`` stay on the free clock. The clip-handling revision's change at the estimate memory's write and read enable registers reaches the read-data gates of that memory through ``read_done``, which takes the output of ``read_q``. ``test_mode`` also bypasses the reset synchronizers, so that scan controls every flip-flop. Scan is full, with 16 chains stitched by placement: 15 in ``clk_core`` and one in ``clk_reg``, so that no chain needs a lockup latch. No chain ends on a synchronizer's first stage. ``scan_out`` is the AND of ``test_mode`` and the chain tail, which is tied low in the RTL, so functional outputs match the RTL exactly.

Clock tree targets, measured at the slow corner: insertion delay at most 2.0 ns, skew among registers at most 0.3 ns, SRAM clock pins 0.95 to 1.15 ns early against the registers around them with a slew of at most 0.2 ns (SRAM timing), and at most 8 sinks on every clock net (the kit's fanout limit). Every clock net is built one sink under that limit, so that the clip-handling revision finds at least 16 free leaf slots within about 50 um of its flags.

The tree is built for a leaf slew of 0.15 ns at the registers, half the skew target. The tree builder takes 0.084 ns from the library, and its leaves then held three or four sinks on a ``sg13g2_buf_4`` or ``sg13g2_buf_8``. At 0.15 ns a ``sg13g2_buf_2`` drives a leaf of seven sinks, and a flip-flop's clock-to-output grows by about 0.03 ns at the slow corner (``sg13g2_sdfrbpq_1``, from 0.097 to 0.174 ns of input slew). The trunk takes ``sg13g2_buf_8`` where its load is light and ``sg13g2_buf_16`` elsewhere, and every root a ``sg13g2_buf_8``, because behind a clock gate the root drives a handful of leaves. A trunk of ``sg13g2_buf_16`` alone over leaves of six sinks took about 1 mW more clock power at 120 MHz on the placement of release 2.1, with the latest register 0.12 ns later (run 47 record). The tree of ``clk_core``'s registers hangs one ``sg13g2_buf_8`` below the clock's root, so that the lead taps of the SRAMs farthest from the root can take the root's own net (see below). The tree builder's skew bound is 0.12 ns, well under the target, because the target is timed with the 5% late derate on extracted wires and the bound also holds back the latest branch. With the 52 spare flip-flops of release 1.4 as sinks, a bound of 0.2 ns let the insertion delay reach 2.12 ns on the extracted layout (run 32 record), and on the placement of run 36 the tree builder's own estimate was later at 0.05, 0.08 and 0.16 ns than at 0.12 ns. Each gate's subtree is its own, so a closed gate stops every tree cell below it. The free leaf slots for the clip-handling revision are counted on leaves of the free clock alone, since its flags and its write-enable register are on the free clock.

The SRAM clock leads are set when the tree is built and trimmed again on the first global routes. A macro clock pin that leaves its leaf for a net higher in the tree takes a strong cell (``sg13g2_buf_8``) there, which drives the long wire to the macro, and a trim cell at the pin. A later macro may also take an earlier one's strong cell, through a trim cell of its own, because the nets near the root have room for one more load each (run 36f left reference banks 5 to 7 and the nominal-weight memory 0.1 to 0.2 ns under the window without this). The root's own net lies one cell ahead of every register, which the estimate memory and capture banks 0 and 1, farthest from the root, need: with the registers on that net their leads came out 0.87 to 0.92 ns on the extracted routes (run 47k). A strong cell more than 300 um from its macro's clock pin gets a repeater (``sg13g2_buf_8``) at the pin, which holds the pin's slew within 0.2 ns (run 42a, SRAM timing). Both steps then raise every tree buffer that drives such a cell to the strong cell, because the tree builder sized it for its own loads and a weak buffer high in the tree delays every register below it. Both also remove every tree cell that the moves left without a sink, and every cell above that this empties, so that no clock cell of the delivered tree drives nothing. After detailed routing the tree is extracted as for the final timing and measured against the targets at the slow corner. Only what lies outside is changed: a macro whose lead is outside the window, or within 0.02 ns of its edge, has its strong and trim cells (or its strong cell alone, where the trim left no trim cell) resized in place to those whose lead on the extracted wires is nearest 0.07 ns inside the edge that it came near (no further, because the lead also sets the macro's input hold). The 0.02 ns hold the leads inside the window through the clip-status revision's change in metal, which moved a lead by 9 ps in run 46, and registers over the insertion limit take their clock gate one level up the tree, unless the gate is the only sink of its leaf. The changed cells are legalized with every other cell locked, only the nets they touch are routed again, and the tree is measured once more.

Spare cells
-----------

The base carries spare cells, so that a change after the base layers are fixed can be made in metal alone. A change may join any two points of the core, so the spares stand on a grid rather than by unit. The base holds 1,000 spare cells, tie cells apart: 50 groups, 26 of them with a flip-flop, a cluster of 62 for the register file, buffer clusters at five hot spots and two small buffer clusters where the grid leaves a cell short of buffers, with 48 flip-flops in all. Each group holds:

===============================================  ======  ===============================================
cell                                             count   use in a change
===============================================  ======  ===============================================
``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``,      1 each  new logic
``or2_1``, ``inv_1``, ``mux2_1``, ``xor2_1``,
``a21oi_1``, ``a22oi_1``, ``o21ai_1``
``sg13g2_dlygate4sd3_1``                         1       hold on a short new path
``sg13g2_buf_4``                                 4       a long new net that misses slew
``sg13g2_antennanp``                             2       an antenna miss that a layer change cannot clear
``sg13g2_sdfrbpq_1``                             1       a new register, in every other group
===============================================  ======  ===============================================

Groups stand on a grid of 9 by 6 sites at a 250 um pitch, centred in the core, whatever unit lies there. A site in the keep-out is dropped. A site on a macro or its halo moves to the nearest free rows within half a pitch, and is dropped where none lies there or where a group already stands within a pitch of its new place. The capture pairs' pin channels and the estimate memory's channel take fixed groups at both ends, at the channel's height. Once the logic is placed, groups are added where a logic cell lies more than 250 um from a gate of some kind, each gate taken at its place in its group's rows and the reach planned 1 um short for the buffers that design repair adds later. Each added group goes to the uncovered point that covers the most others. On the base of run 36 this keeps 32 grid sites, adds 6 channel groups and 12 groups at far logic, and drops 22 sites (6 in the keep-out, 16 moved onto rows that a group already serves).

A group's gates and delay cell fill its middle row of 32 um, its buffers and diodes the row above. The flip-flops go to every other grid site, and to further groups until every logic cell has one within 350 um. Each stands beside the nearest register of the free core clock within 60 um of its group, because alone at the groups' points the spare flip-flops made the tree 0.15 ns later (run 36e). Where a cell still has fewer than 8 buffers within 350 um, which happens straight below a site of the bottom row, a cluster of 4 ``buf_4`` goes beside it. Each hot spot (the capture writer of each port, the estimate write enable, the renormalizer's output and the register file's read data) takes a cluster of at least 10 ``buf_4`` at the median of its registers, and as many more as bring the buffers within 350 um to 20. The register file's cluster counts towards the 10 of its own hot spot. The capture writers' clusters also hold two spare flip-flops each, so that the tree builds free-clock leaves with room beside the writers, where the clip-handling revision puts its flags (run 36k; without them no such leaf lay within 130 um of port 0's flags, and the revision's flag logic missed setup by 2.2 ns). The register file's cluster stands on the rows above the ``access_rdata`` registers and holds 18 flip-flops, 20 ``mux2_1``, 20 ``a22oi_1`` and 4 ``buf_4``, enough for the clip-status revision's 18 registers, their load multiplexers and 17 terms into the read data.

Spares go in after the second global placement and before its design repair, so that the reset tree and the tie cells are built with their pins as loads. Every spare stands on legal sites and is FIRM from then on, so detailed placement moves the logic around it, and it is locked after detailed placement. Gate inputs are tied through ``sg13g2_tielo`` cells, each driving at most 8 inputs, and outputs stay open. Gates and ties are ``dont_touch``. A spare flip-flop takes D low through a tie, its reset from the reset net of the nearest core register that logic drives, the free ``clk_core`` and ``scan_en``, and joins the chain that its place gives it, so that a change that uses one adds no clock sink, no reset load and leaves every chain whole. The flip-flops are ``dont_touch`` in every stage but design repair at their insertion and the tree builder, which cannot connect the clock pin of a ``dont_touch`` cell. The tree builds them into free-clock leaves as sinks, and the clock report counts them there. While the base is routed, Metal2 is closed over the shapes of every open spare output, so that no wire, and no clock wire in particular, takes the access that a change will need there. A spare flip-flop's output drives its scan chain, so it is closed outside a band from 0.69 to 1.83 um of the cell's height, which holds the one access on the track at 1.26 um with Metal2 spacing on both sides, and the chain's own via fills it (run 38). These obstructions are removed before the final database is written, and the clip-handling revision's change script puts them back while it routes. The change scripts never move a spare, and the clip-handling revision uses none.

The spare report (``make spare-report`` on the placed base, ``make spare-report-routed`` on the routed one) measures from every logic cell, which is every placed standard cell but the spares, their ties and the fill, decap and antenna cells. Distances are Manhattan between cell centres, and a group stands at the mean of its members' centres. A gate is free while its output (a diode's pin) is open, and a flip-flop while its D is on a spare tie. On a routed layout a spare whose output lies under a clock wire on Metal1 or Metal2 is not free either, by the same rule that the metal-only change's mapping uses to pass over spares. The report fails when any of these is missed:

=================================================================  =========================================================
figure                                                             limit
=================================================================  =========================================================
a group and a free spare of each gate type, from every logic cell  within 250 um
a free spare flip-flop, from every logic cell                      within 350 um
free ``buf_4`` around every logic cell                             at least 8 within 350 um
free ``buf_4`` around each hot spot, at the median of its cells    at least 20 within 350 um, 10 within 100 um
free spares within 50 um of an ``access_rdata`` register           18 flip-flops, 20 ``mux2_1``, 20 ``a22oi_1``, 4 ``buf_4``
spare cells, ties apart                                            700 to 1,000
groups (grid, channels and far logic)                              40 to 50
spare flip-flops                                                   at most 52
=================================================================  =========================================================

The hot spots are the capture writer's flags of each port, the estimate write enable, the renormalizer's output and the register file's read data. For every unit, and for the cells outside any unit, the report gives the worst-served cell of each figure with its name and place. A setting, a DEF section or a spare name that it cannot read fails the report. Its bad case (``make spare-report-bad``) removes the west group of port 0's capture channel from one copy of the layout and port 1's hot-spot buffers from another, and each copy has to fail.

Floorplan
---------

The outline is derived from the synthesized standard-cell area (510,392 um2 at three lanes, buffers included) and the 961,660 um2 of the 15 macros, which together take 53% of the core outside the keep-out, so that core must be 2,777,457 um2. The die is 1.4 times as wide as tall, the keep-out takes a tenth of the die at its northeast corner, and the core is inset by 7.68 um at the sides and 7.56 um at the top and bottom. Solving for the height and rounding to the placement grid gives:

==========================  ======================
figure                      value
==========================  ======================
die                         2100.96 x 1500.66 um
keep-out, northeast         664.32 x 476.28 um
core outside the keep-out   2,781,840 um2
starting utilization        52.9%
==========================  ======================

The RTL is frozen at three lanes, and with it the outline: the die is 2100.96 x 1500.66 um (aspect 1.400), and the keep-out covers x from 1436.64 to 2100.96 um and y from 1024.38 to 1500.66 um. A later RTL change needs a reason from a report, a review or a failing test, written in its commit. The keep-out holds no cell, wire or strap on any layer that the block uses, and the rows beside it stop 1 um short of it, because a cell's well layers reach past its outline.

Macros follow the data flow from west to east, and every pin edge faces the logic that it serves. The kit's SRAMs have their pins on the bottom edge in R0, so MX faces them north. Every macro is R0 or MX, because a quarter turn would run the macro's Metal4 supply stripes parallel to the Metal5 straps.

- West column, behind a 100 um strip for the capture ingress: the four capture banks in two facing pairs, port 0 (banks 0 and 1) above port 1 (banks 2 and 3). Each pair shares a 60 um pin channel, and the ``cap0_`` and ``cap1_`` pins sit on the west edge at the height of their pair's channel.
- North over the capture column: the estimate memory, R0, pins south, so that its write enable and the capture writer lie close together.
- Centre, 80 um east of the capture column: reference banks 0 to 3 in a row, R0, pins south, over banks 4 to 7, MX, pins north. The lanes and the crossbar fill the channel between the rows, and the broadcast enters it from the capture column.
- Under the keep-out, flush with the east edge: the correction memory, R0, pins south toward the solver and the renormalizer, with a 60 um pin channel below it.
- Southeast corner: the nominal-weight memory, MX, pins north, with the renormalizer between it, the correction memory and the ``wgt_`` pins on the east edge.
- South strip of 200 um: register front end, crossing, sequencer, and the pins of the register port, clocks, resets and scan.
- Over the west end of reference bank 7, in the lane channel: the register file's 32 read-data flip-flops (``access_rdata``), held in a placement region of 120 x 30 um beside their read mux. The bound from the held register address then crosses the lower row once, on the address, and the read data go down to the bridge on a path of a whole core period (run 31 record).

Channels between facing pin edges are 60 um, between macro backs 20 um, and each macro has a halo of 4 um at the sides and 8 um at its top and bottom.

Power grid
----------

Metal1 follow-pin rails (0.44 um), Metal5 horizontal straps and TopMetal1 vertical straps (4 um every 100 um), which are the block's supply pins. Nothing is drawn on TopMetal2. The drop budget is 32 mV, 3% of 1.08 V. At 171 mW before activity figures (143 mA at the typical corner) over about 690,000 um2 of placed cells, a Metal1 rail carries 0.79 uA/um, so a 100 um span between two straps of its net drops i r L^2 / 8 = 0.3 mV, and the via stack that feeds it about 0.5 mV. Three times the mean current density still stays under 3 mV, well inside the budget.

Each SRAM's supply pins are vertical Metal4 stripes: VSS! and some VDD! run the full height, the other VDD! stripes cover the 38.8 um next to the pin edge, and VDDARRAY! covers the rest from 45.5 um (an 18.9 um band on the 64x64 macro). A macro grid for each orientation places a VDD and a VSS strap on Metal5, 2 um wide, every 38 um from 12 um above the pin edge (R0) or 14 um above the back (MX). One set then falls into the periphery band and every other set into the VDDARRAY! band, also on the 64.36 um tall correction memory, and VDDARRAY! joins VDD. The strap pitch leaves Metal5 signal tracks over the macros.

Routing
-------

Signals are routed on Metal2 to Metal5 and clock nets on Metal3 to Metal5. The route stage routes the clock-tree database globally once and repairs slew, capacitance, setup and hold on the parasitics of those routes. Legalization then moves only what the repairs added, and only the nets it touches are routed again, so that the detailed router follows the routes that were timed. A second full global route puts the detours described below on other nets, and in run 08 that cost 0.27 ns of setup on the worst path.

Hold is repaired with a margin of 0.1 ns at the clock tree stage, on the global routes, and once more on the extracted routes of the routed clock stage, because the global routes read the SRAM clock leads up to 0.1 ns longer than the extraction (run 25 record). Each of these repairs keeps 0.2 ns of setup slack on the paths that it pads, the setup target of +0.1 ns at 6.666 ns and as much again for the extraction still to come, so that hold padding does not take a path below the setup slack that the release aims at. At 8.333 ns the guard was 0.85 ns. The last repair pads only the ends under the margin. Left to itself, the layout tool also pads ends up to about 0.07 ns above the margin, for wires still to come, and on extracted routes none are (run 30 record).

The reference banks block Metal1 to Metal4, so a net that crosses a row of them passes through one of the 20 um channels between the banks' backs or goes round an end of the row. The grid generator adds a VDD and a VSS strap on TopMetal1 in each of these channels to feed the short rails there, with a 4 um via stack on every rail, which takes about half of the channel's width on Metal2 and Metal4. About 270 nets therefore run round a row end at more than twice their half-perimeter. The global router picks them by slack, and in run 11 each of them had at least 0.52 ns of setup slack.

The routed clock stage repairs setup on the extracted routes only where they miss 0.2 ns at the slow corner, which is the setup target of +0.1 ns at 6.666 ns plus 0.1 ns for the difference between the flow's extraction and the sign-off's. Before the repair it writes the 40 worst ends and the 5 worst paths on the extracted routes to ``reports/extracted_setup_before_repair.rpt``, so every run shows whether the repair was needed and for which paths. In release 1.6 the repair always ran, to a margin of 1.1 ns. It added 784 buffers and resized 1,169 cells (run 38b) to mend one lane net that the Metal2 closures over the spare outputs had sent round the west end of reference bank 0 (run 38a).

Metal fill and density
----------------------

The block is delivered without metal fill. Fill and the density rules depend on what surrounds the block, so they are done at chip integration, where the chip's fill is drawn over the whole die and its density check is run. The block's design-rule check therefore runs the kit's rules without the density rules, and the density rules are not run on the block.

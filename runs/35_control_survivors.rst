Run 35: control survivors 90 and 105
====================================

The sign-off's mutants check leaves two survivors of its control draw on all
three revisions. Run 35 ran the base's function checks (``make
signoff-function``) before and after the work below, and took the two
changes from the check's own lines::

  note: survivor 90 (control): rtl/cal_sram_512x16.sv:20: u_correlator.g_bank[5].u_ref.read_done stuck at 1
  note: survivor 105 (control): rtl/cal_solver.sv:310: 'fit_state == FIT_IDLE' stuck at 1, in the logic of u_solver.accumulated

Neither can be caught by a test written from the Homespun-CAL interface
document, so each was taken to a proof. Both are now proved by ``make
mutant-proof``, each on the unit that holds it, with ``tests/mutants/unit_proof.py``.
The script proves in SBY, by property-directed reachability, that a
condition never holds in one unit of the frozen RTL. Every input of the unit
is free in every cycle, ``test_enable`` is 0, and the clock gates are read as
their enables. The condition is the state in which the mutant's register
takes another next value than the RTL's, and the script requires the
mutant's copy to differ from the RTL only in that unit, or by tying a new
port. A mutant that acts only in a state that the RTL never reaches takes
the RTL's states from the same power-up under every input, so every output
and macro pin agrees.

Survivor 105
------------

The mutant clears ``accumulated`` in every cycle in which no subband-7 result
arrives, where the RTL clears it only while the fit stage is idle. The two
differ only in a cycle in which the flag is set while a fit runs, that is,
when a branch's last result arrives before the fit of the branch ahead of it
has ended. The solver's pace is set by its CORDIC, which no port can speed
up. A monitor bound into the solver of a scratch build found, in all eight
testbench runs, that each branch's last result arrived at least 12 cycles
after the fit stage had gone idle (640 branches in the words run), and that
the flag was never set during a fit.

The frozen ``cal_solver``, with its CORDIC and divider and with the
correction memory's read data free, never reaches that state (6 s). Its
failing case is the same term stuck at 0, so that the flag is never cleared
once a branch is in, and the proof finds the state after the first branch::

  PASS  cal_solver: 'accumulated && fit_state != FIT_IDLE' never holds (rtl/cal_solver.sv:310: 'fit_state == FIT_IDLE' stuck at 1, in the logic of u_solver.accumulated; the copy differs at cal_solver.sv:310), log build/mutant_proof/unit/105/sby.log
  PASS  cal_solver: 'accumulated && fit_state != FIT_IDLE' holds at step 42 (rtl/cal_solver.sv:310: 'fit_state == FIT_IDLE' stuck at 0, in the logic of u_solver.accumulated), log build/mutant_proof/unit/105_kept/sby.log

The step of the failing case varies between runs of the prover (42 to 61).

Survivor 90
-----------

The mutant opens the read-data gate of reference bank 5 in every cycle. The
macro changes A_DOUT only on a read (Homespun-CAL implementation plan, SRAM
pin gates), so once the bank has been read the gate loads the word that it
already holds. Before the bank's first read the word follows the macro's
power-up output, where the RTL keeps the register's own power-up value. The
only port that can show that is ``reg_rdata`` in the acknowledge of a CODE
write to bank 5 before any read of it (Homespun-CAL design review, Pin gates by
access, H1), and
the interface defines ``reg_rdata`` only after a read. No test can therefore
catch it. The sign-off's own proof cuts the macro out and finds a difference
in frame 0.

The mutant's read word takes another next value than the RTL's only while
``read_done`` is low and the word differs from the macro output. The proof
runs on ``cal_sram_512x16`` with a model of the macro in
``tests/mutants/macro_512x16.sv``, whose output register loads on a read and
holds otherwise, as the kit's model does, with the stored words free. From a
power-up with the read word equal to the macro output, that state is never
reached, in any of the eight banks. The mutant therefore acts as the RTL
whose bank-5 read word powers up to the macro's output, from the first edge
on. Its own power-up word lasts until that edge, while the core reset holds
the lanes' clocks and the code window's steps, which are the only loads of
the word. That last point rests on the RTL of the correlator, not on the
proof. No mask is needed, and none is used.

The power-up relation is stated and needed. Without it the proof finds the
state at the first step, and it finds the failing case, a gate opened by
``read_q`` a cycle before the word arrives, at the second::

  PASS  cal_sram_512x16: '!read_done && read_data != macro_out' never holds (rtl/cal_sram_512x16.sv:20: u_correlator.g_bank[5].u_ref.read_done stuck at 1; the copy differs at cal_correlator.sv:142, cal_sram_512x16.sv:4, cal_sram_512x16.sv:52), log build/mutant_proof/unit/90/sby.log
  PASS  cal_sram_512x16: '!read_done && read_data != macro_out' holds at step 2 (rtl/cal_sram_512x16.sv:51: u_correlator.g_bank[5].u_ref read-data gate enabled by read_q in place of read_done), log build/mutant_proof/unit/90_early/sby.log
  PASS  cal_sram_512x16: '!read_done && read_data != macro_out' holds at step 1 (rtl), log build/mutant_proof/unit/90_free/sby.log

The wrapper proofs take under a second each. The correlator and the wrapper
are the same files in all three revisions, and so is the solver, so both
proofs hold for each revision.

Attempts with the equivalence check
-----------------------------------

The equivalence check that proves survivors 19 and 20 decided neither of
these. Its runs on the block, with ``scan_en`` and ``test_mode`` at 0:

==============================================================  ===============================================
copies and settings                                             result
==============================================================  ===============================================
105, as for survivors 19 and 20                                 INCONCLUSIVE, no relation between the registers
                                                                found (460 s of the 600 s budget)
105, registers that no reset sets chosen after the reset        INCONCLUSIVE (469 s)
105, the solver alone                                           INCONCLUSIVE (450 s)
90, the gating proof's shim on both sides (macro output free    NOT-EQUIVALENT at ``reg_rdata[0]`` (81 s),
until the first read after each core reset, ``reg_rdata``       without a complete trace
masked outside reads)
90, the same with the clock gates read as enables by the check  the same
90, the same with registers that no reset sets chosen after     the same
the reset
90, the same with bank 5's wrapper gates written as enables     NOT-EQUIVALENT, the read words' pairing refuted
90, the same with edges that meet a reset's release held apart  INCONCLUSIVE (458 s)
90, the macro model above, ``reg_rdata`` masked                 INCONCLUSIVE (477 s)
90, the same with the wrapper gates written as enables          INCONCLUSIVE (475 s), also without the mask
                                                                (447 s) and with registers chosen after the
                                                                reset (488 s and 438 s)
==============================================================  ===============================================

The NOT-EQUIVALENT verdicts are refuted pairings of the two sides' read gates
or read words, not runs of the designs. The trace of the first one has the
two sides' ``reg_ack`` and held direction apart from the first frames, and
``reg_rdata`` equal in all 1,344 of them. A miter of the two solvers in SBY,
both sides powered up alike, had not finished after 3 to 13 minutes, by
reachability and by induction with every register pair asserted equal.

Figures
-------

The function checks gave the same tally before and after, because no test
changed and the sign-off's check does not read the project's proofs::

  OPEN  mutants      1 of 2 items passed, 267 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

=======================================  ===========================  ===========================
figure                                   before                       after
=======================================  ===========================  ===========================
mutants caught, all modules              25 of 30                     25 of 30
mutants caught, control logic            18 of 20                     18 of 20
survivors                                13, 19, 20, 24, 29, 90, 105  13, 19, 20, 24, 29, 90, 105
survivors proved by make mutant-proof    19, 20                       19, 20, 90, 105
mutants check                            232 s                        267 s, beside the proofs
make mutant-proof / mutant-proof-bad                                  28 s / 34 s
=======================================  ===========================  ===========================

Not run: the revisions' function checks (``make eco-function`` and ``make
eco2-function``), since neither the testbench nor their patches changed,
``make signoff-checks``, ``make ci`` and the whole sign-off. The margin
monitor was a scratch build and is not committed.

Run 13: function sign-off with the read-data check
==================================================

The function checks (lock, design, bench, coverage and mutants) ran at ``-j 3`` on the RTL of run 09, after two changes. The testbench now compares ``reg_rdata`` with the expected word just after every ``clk_reg`` edge while ``reg_ack`` is high, for every read whose value it knows, where it used to compare only the word that the register master takes (Homespun-CAL interface, section Register port). The tally of the mutants is that of run 09, and the check stays open on its pending row::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        11 of 11 items passed, 95 s
  PASS  coverage     3 of 3 items passed, 96 s
  OPEN  mutants      1 of 2 items passed, 307 s
  SIGNOFF PARTIAL homespun_cal (not signed off): 3 passed; open: mutants

=====================================  ====================  ====================
figure                                 run 09                run 13
=====================================  ====================  ====================
mutants caught, all modules            25 of 30              25 of 30
mutants caught, control logic          19 of 20              19 of 20
mutants check, wall time               1,267 s (whole run)   286 to 307 s
function checks, wall time                                   287 to 308 s
clip-handling revision, all modules                          26 of 30 (passes)
clip-handling revision, control logic                        19 of 20
clip-handling revision, wall time                            292 s
=====================================  ====================  ====================

The new check does not catch the inverted clock on the held read-data gate of the register crossing. With that mutant, the gate loads ``held_rdata`` on the falling core edge before the rising one that normally loads it, with the same word, and the register side copies it to ``reg_rdata`` two or more ``clk_reg`` cycles later. A trace of ``reg_rdata`` just after each ``clk_reg`` edge with ``reg_ack`` high was equal with and without the mutant in all seven runs (861 acknowledged cycles in the register run and 8,385 to 10,172 in each of the others). Only timing can see this mutant.

The check was tried on two bad inputs in a scratch copy. With the expected word of TARGET changed in one bit, the register run stops at its first read of TARGET::

  register master: read of 0x003 gives 00000000 in cycle 1 of reg_ack, expected 00000100 under mask ffffffff

With a bridge that clears ``reg_rdata`` once ``reg_req`` has fallen, the reads that hold ``reg_req`` past the acknowledge fail in their third cycle, although the master takes the right word in the first::

  register master: read of 0x102 gives 00000000 in cycle 3 of reg_ack, expected 40000000 under mask ffffffff

Patience does not help these survivors. With ``patience = 10`` in both configurations, the tally, the survivors and the limits of the mutants check stayed as they were: 11 s of CPU time for each set-aside analysis, 20 s for each proof and 10 to 20 s for each simulation run. The check took 288 and 297 s with it, against 286 and 307 s without (257 s against 292 s for the clip-handling revision), so neither configuration sets it. Two of the survivors are decided within these limits. For scan_en stuck at 0 on the test enable of capture port 0's clock gate, and for test_mode stuck at 1 on the gate of ``scan_out[7]``, the set-aside analysis finds the change spreading within a second (in frames 2 and 0), although ``[[inserted]]`` holds ``scan_en`` and ``test_mode`` at 0. Where their proofs logged a result, it was a difference in the first frame. The other three (the lost reset on the renormalizer's first-branch tag, the solver's no-estimate flag stuck at 0, and the control survivor ``fit_state == FIT_IDLE`` stuck at 1 in the solver's accumulated flag) reach the CPU limit of their set-aside analysis, and their proofs, where they logged a result, stop at the limit of 8 frames. In some runs the survivors' proofs logged nothing, with and without patience.

The clip-handling patch was regenerated on the new testbench and applies without offset. The patched copy passes all eight runs in the simulator, and its generated clip case equals the committed one. Its function checks pass, with the same survivors as the base except the no-estimate flag, which its clip run catches. The whole sign-off, gate-level simulation included, was not run again, and neither was ``make ci``, whose layout steps use more threads than this run was given. Its function step runs the same checks at ``-j 4``, which took 287 to 308 s here at ``-j 3``.

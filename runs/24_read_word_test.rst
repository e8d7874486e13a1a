Run 24: a testbench run of single-bit SRAM words
================================================

Every SRAM wrapper of release 1.2 clocks its address and write-data registers only when their input differs, and each 16-bit read word only when the macro output differs from it. An inverted bit in one of these compares loses exactly the loads that differ from the held value in that bit alone. The mutant check of release 1.2 left such a fault alive (survivor 11, bit 5 of the compare of the estimate memory's third read word), because no run read two words one bit apart. The new run, ``+test=words``, loads every gated word it can reach with values one bit away from the one before, for every bit, and checks each result against the reference model as the other runs do: every weight, DONE, PASS_COUNT, SKIP_COUNT and the whole CORRECTION window after each pass, and every window read.

The run
-------

Its case (``tests/cases/words.hex``) holds ten records and a register script of 5,509 entries, both written by ``tests/gen_cases.py`` from the model. The testbench replays the script: window writes, window reads against their expected word, and a pass wherever the script names a record. For the passes it holds the capture source before chosen beats. The streams are otherwise without gaps, and no sample is at full scale, so the clip-handling revision runs the same case.

=====================  ==========================================================================================
memory                 traffic
=====================  ==========================================================================================
reference banks        per bank: code words whose two chips differ in one bit, read back (read data); reads of
                       rows one address bit from row 0, where the bank rests between accesses (address); writes
                       of chip 0 with a one-hot low half right after a read, whose data is zero (write data)
nominal weights        reads of addresses one bit from address 0, whose words differ from the word there in the
                       same bit; two writes to one address whose data differ in one bit
capture banks          in each zero-sum subband, samples that step from 0 to 2^k and back in I and Q for every k
                       (bit 15 from 1 to -32,767); after the first pass, a hold before every beat whose bank address
                       is one-hot, so that it is stored after a cycle on address 0 with the same data; beats 0 and
                       512 one write-data bit away from beat 1022 of the last block and beat 510
estimate               codes whose 128 chips all equal -2^n (1 + j), n = code mod 8, so that each estimate is
                       2^n times the subband sum; subband sums of 0 and of (2^22, 2^16), (2^16, 2^22), (1, 1) and
                       (256, 256) in U = -(I + Q), V = I - Q, so that the solver's reads step through single bits
correction             sparse codes that let each branch's eight estimates be set freely; a base branch and, for
                       every bit, a branch whose phase and delay, factor I or factor Q differ from it in that bit
                       alone, read back to back through the window; window reads of branches 1 to 32 from row 0
=====================  ==========================================================================================

The passes run with SMOOTH 0 and TARGET 800,000 (estimate passes) or 32,768 (correction pass). The generator searches the correction estimates with the model (exact CORDIC phases and magnitudes), and it checks in the model that each estimate bit and each capture read bit that the run reaches changes a correction when its compare bit is inverted. That check was seen to fail on a walk without bit 7::

  ValueError: words: capture bank 0 word 0 bit 7 is lost 0 times and changes nothing

Reach
-----

``make sim-reach`` binds a monitor into every wrapper. It counts the edges on which a read word loads a value one bit from what it held, and the edges of a selected cycle on which the address and write-data registers do so. Bits reached, over all wrappers of each memory:

===================  ========================  ===================  ===============
memory               bits (read / write data   seven runs of        words run
                     / address)                release 1.2
===================  ========================  ===================  ===============
capture banks (4)    128 / 128 / 36            83 / 0 / 4           128 / 32 / 36
reference banks (8)  128 / 128 / 72            1 / 1 / 17           128 / 128 / 72
nominal weights      32 / 32 / 9               2 / 1 / 6            32 / 32 / 9
estimate             64 / 64 / 9               18 / 0 / 4           60 / 0 / 4
correction           64 / 64 / 6               8 / 1 / 6            64 / 1 / 6
===================  ========================  ===================  ===============

Not reached, and why:

- Estimate bits 31 and 30 of I and of Q (read words 3 and 1, bits 15 and 14). A correlation sum lies within -1,065,353,216 and 2^30 in I and within +/-1,073,725,440 in Q, so no reachable pair of values differs in the sign bit alone, and bit 30 alone only at I = 2^30 exactly. That one value needs every sample of a subband at -32,768 - 32,768j and every chip at -128 - 128j. It is reachable in the base, but full-scale samples take the subband out of the clip-handling revision's estimate memory, and the run is shared by both, so it is left out.
- Estimate write data (64 bits) and address bits 4 to 8. A lane write slot always changes the address from the cycle before, except the first slot of a pass when the solver waits at address 0, so at most one write-data bit per pass is open, as the difference of two lane results. A single-bit address step at bits 4 to 8 needs a solver read right after a write slot one address bit away, which depends on the solver's pace against the slots and no port sets. Not covered.
- Correction write data (63 of 64 bits). Writes are the post-reset fill, of the constant unity word, and the solver's write of a branch, whose address differs from the cycle before unless the branch is 0, so at most one bit per pass. An existing run reaches bit 62. Not covered.
- Capture write data (24 of 32 bits in each bank). A store's address equals that of the cycle before only at beats 0 and 512, so a pass gives one write-data bit per bank. The eight held passes give eight per bank. The rest needs 24 more passes, more than the case image holds below the script. Not covered.

Mutants
-------

The single-mutant runs copy the RTL with the survivor's change (``tests/mutants/survivors.py``) and build the testbench on the copy::

  python3 tests/mutants/survivors.py --rtl rtl --out build/mutants 11 14 24 29
  make sim SIM_RTL="$(ls build/mutants/11/*.sv | tr '\n' ' ')" SIM_DIR=build/tb_survivor11

Survivor 11 fails the words run at the first pass and passes the other seven::

  FAIL words 1.32 s
  %Error: tb_weight_sink.sv:90: Assertion failed in tb_homespun_cal.u_sink: weight sink: record 0 weight 5 is fbf5ffd3, the model gives fbf8ff5b

Without the change, every run passes. The other three survive all eight runs:

========  ================================================  ==================================================
survivor  change                                            why no test at the ports reaches it
========  ================================================  ==================================================
14        clock inverted at the held read-data gate of the  the gate loads ``held_rdata`` on the falling core
          register crossing                                 edge before the rising one that would load it;
                                                            ``access_rdata`` comes from a flip-flop loaded on
                                                            the same rising edge as ``access_done``, so the
                                                            word is the same
24        ``u_solver.missing_seen`` stuck at 0              in the base, every branch's eight estimates are
                                                            written in the pass that solves it, and no lane
                                                            result equals the no-estimate value
29        ``u_renorm.tag_first`` without reset              the tag shifts in every cycle, so it holds the
                                                            branch of each item before any valid item reaches
                                                            the stage that reads it
========  ================================================  ==================================================

The sign-off's mutants check of the base (``--only mutants -j 4``, 213 s) now catches 25 of 30, with survivors 14, 19, 20, 24 and 29 (control 19 of 20). It stays open on its pending row, one short of the bar, whose text still names survivor 11 among the six::

  OPEN  mutants      1 of 2 items passed, 213 s
  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

In the clip-handling revision, the words run catches survivor 11 as well. Its function checks (``make eco-function``) pass, with the mutants check at 26 of 30 (survivors 14, 19, 20 and 29, and control 19 of 20), so its pending row no longer matches a failure::

  PASS  bench        13 of 13 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 94 s
  PASS  mutants      2 of 2 items passed, 316 s
  note: nothing fails under the pending row homespun_cal_eco:mutants:all in signoff 1.6d: remove the row if its fault is mended

=============================  ==============  ==============
figure                         release 1.2     run 24
=============================  ==============  ==============
runs                           7               8
mutants caught, base           24 of 30        25 of 30
mutants caught, revision       25 of 30        26 of 30
bench simulation (sign-off)                    9.1 s
=============================  ==============  ==============

Testbench and times
-------------------

The testbench gained its script constants, ``hold_port``, ``run_words`` and one line of the run selection (73 lines). The seven runs and their checks are those of release 1.2. The clip patch moved in context only, and the revision takes the run too.

The sign-off's bench and coverage checks on the base (``--only lock,design,bench,coverage -j 4``) passed, with 9.1 s of simulation for all eight runs (words 2.7 s), 99.7% of lines and 98.6% of branches::

  PASS  coverage     3 of 3 items passed, 45 s
  PASS  bench        12 of 12 items passed, 46 s

``make sim`` passed all eight runs in 13.9 s on a machine loaded with the mutant checks (words 3.6 s), and the words run passed four-state in ``make sim-four-state`` (8.9 s). The generator writes all seven cases in 37 s, most of it in the words searches and checks.

The revision's bench passed again (13 of 13, 34 s) after the last testbench change. Not run: the gate-level runs of the whole sign-off, the revision's four-state runs, and ``make ci``. The write-data and address bits listed above stay untested, and a fault in them would pass every run.

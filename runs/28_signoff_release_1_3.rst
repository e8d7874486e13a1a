Run 28: sign-off of release 1.3 from a clean checkout
=====================================================

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
b9634f2, with the locked limits beside it and an empty HOME. It synthesized
the base, laid it out to GDS, wrote its hand-off views and ran the project's
layout checks and the whole sign-off, then laid out the clip-handling
revision on it with ``flow/homespun_cal/eco.tcl`` and did the same for the
revision. It took 87 minutes and exited 0. Both final DEFs equal byte for byte those of runs 26b
and 27c, and the committed abstract and timing models equal the rebuilt
ones (``rebuilt``, 4 of 4 on each)::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
  SIGNOFF PASS homespun_cal_eco: 31 passed; not applicable: levels, faults, record

The base's only open check is mutants, on its pending row, which starts with
``tool:``. The layout checks passed 9 of 9 on the base and 7 of 7 on
the revision (clock tree unchanged, every new sink on a leaf). The revision's release run, ``signoff run
signoff/homespun_cal_eco.toml --release``, was made in the working tree on
the layouts of runs 26b and 27c, whose final DEFs the clone rebuilt byte for
byte, after a whole sign-off of the revision there with ``--record`` had
written the same record rows as the clone. It passed::

  SIGNOFF PASS homespun_cal_eco: 32 passed; not applicable: levels, faults

Results
-------

==================================  ====================  ====================  ====================  ====================
figure (ns unless given)            base, run 23          base, run 28          revision, run 23      revision, run 28
==================================  ====================  ====================  ====================  ====================
setup, func slow                    +0.366                +0.971                +0.363                +0.954
setup, func typical / fast          +1.710 / +2.439       +2.232 / +2.820       +1.708 / +2.438       +2.231 / +2.819
setup, shift slow                   +3.104                +1.382                +3.084                +1.380
setup, shift typical / fast         +5.260 / +6.437       +4.291 / +5.874       +5.250 / +6.436       +4.290 / +5.825
hold, slow / typical / fast         +0.101 / +0.064 /     +0.304 / +0.202 /     +0.106 / +0.068 /     +0.304 / +0.203 /
(both modes)                        +0.045                +0.120                +0.047                +0.120
TNS, setup and hold                 0                     0                     0                     0
clock latency / skew, slow          1.627 / 0.243         1.678 / 0.212         1.630 / 0.238         1.680 / 0.213
IR drop                             1.31 mV (0.11%)       0.74 mV (0.06%)       1.31 mV (0.11%)       0.74 mV (0.06%)
logic cells / placed cells          34,486 / 42,994       33,340 / 41,968       34,589 / 43,240       33,458 / 42,176
utilization                         52.3%                 51.6%                 52.4%                 51.7%
DRC / router violations             0 / 0                 0 / 0                 0 / 0                 0 / 0
instances added / moved                                                         246 / 0               208 / 0
mutants caught, all / control       24 of 30 / 19 of 20   25 of 30 / 18 of 20   25 of 30 / 19 of 20   26 of 30 / 18 of 20
==================================  ====================  ====================  ====================  ====================

Setup at the slow corner of the functional mode rose by 0.61 ns with the
compares gone and the renormalizer's ``wgt_ready`` path no longer padded
(runs 25 and 26). The worst functional path now lies in the solver's CORDIC
adder. Shift setup fell by 1.7 ns, to the one-period bound from the held
register address to ``u_regs.access_rdata[1]``, and stays positive. Its
cause was not traced. Hold at fast rose to +0.120 ns, above the flow's
0.1 ns margin, after the repair on the extracted routes (run 26).

Power by group
--------------

The sign-off's power check, on the workload run at the typical corner, in mW:

=============  ==========  ==========  ==========  ==========
group          base 1.2    base 1.3    rev. 1.2    rev. 1.3
=============  ==========  ==========  ==========  ==========
clock          4.30        3.96        4.34        3.98
sequential     8.01        7.55        8.10        7.64
combinational  2.42        2.37        2.42        2.37
macro          0.77        0.73        0.77        0.73
total          15.50       14.60       15.63       14.71
=============  ==========  ==========  ==========  ==========

Both are under their targets (15.8 and 15.9 mW). The read words now load
only in the cycle after a read, and the address and write data with each
access, which takes 0.34 mW off the clock group and 0.46 mW off the
flip-flops. The layout tool's report of the base (``make power-report`` on
run 26b) gives the gated flip-flops an enabled share of 13.0% over the whole
run and 28.6% over the passes (15.8% and 34.4% in release 1.2), and 725
flip-flops on the free clock, the 15 new ones being the wrappers'
``read_done``.

Mutants
-------

The RTL moved the draw again. The base catches 25 of 30 and the revision 26
of 30, which passes. Control logic is 18 of 20 on both, where survivor 90,
``read_done`` of reference bank 5 stuck at 1, opens that bank's read-data
gate in every cycle and loads the same word while the macro holds it. The
survivors of the base are 13 (the inverted clock of the held read-data gate
of the register crossing), 19 and 20 (the two that the check's own analysis
misjudges), 24 (the solver's no-estimate flag, which the revision's
testbench catches) and 29 (the renormalizer's first-branch tag without
reset). Each of 13, 24 and 29 was run alone through all eight testbench runs
and survived (run 24 record). ``make mutant-proof`` proves 19 and 20 equal to
the frozen RTL with ``scan_en`` and ``test_mode`` held at 0, and ``make
mutant-proof-bad`` finds the difference once ``scan_en`` is free on the
reference bank's gate.

Own checks
----------

=====================  ===========================================================
check                  result on the base of run 28
=====================  ===========================================================
check-clock            every target met in six scenes: insertion 1.907 ns, skew
                       0.223 ns, SRAM leads 0.652 to 0.778 ns, no cell without load
check-gds              every check passed, keep-out clear on 35 of 35 layers
floorplan, scan, x     0 faults; every chain shifted; no control output unknown
sram-pins              593 pins of 15 SRAMs from flip-flops without reset
mutant-proof           survivors 19 and 20 EQUIVALENT
wrapper-proof          four sizes proved
final-equivalence      EQUIVALENT in 12.6 s
=====================  ===========================================================

Not run in this record: the kit's density rules, and the release run of the
base, whose mutants check is open. ``make handoff-signoff-compare`` fails on
the hold of ``wgt_ready`` at the slow and typical corners, because the
sign-off reports only the worst path of each endpoint and times that port
into a lesser endpoint than the flat block does (integration notes, Timing
models). It is listed in ``signoff/pending``.

Run 18: whole sign-off of both revisions
========================================

Run 18 is the whole sign-off of the base laid out in run 17 and of the
clip-handling revision laid out on it (run 12 record), each with its own
configuration and ``--record``, at commit a59d863. The project's own layout
checks ran first on each revision and all passed (7 of 7 on the revision, 6 of
6 on the base, whose clock check now meets every target in all six scenes).

::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
  SIGNOFF PASS homespun_cal_eco: 31 passed; not applicable: levels, faults, record

The base's only open check is mutants, 25 of 30 caught against 26 needed, on
its pending row. The revision catches 26 of 30, because its clip run reaches
the solver's no-estimate flag. Lock, rebuilt (the committed abstract and
timing models), goals (the die area among them) and every layout check pass on
both.

Results
-------

================================  ==================  ==================
figure (ns unless given)          base                revision
================================  ==================  ==================
setup, func slow / typ / fast     +0.890 / +2.385 /   +0.872 / +2.383 /
                                  +2.913              +2.912
setup, shift slow / typ / fast    +2.172 / +4.546 /   +1.714 / +4.285 /
                                  +5.902              +5.740
hold, func slow / typ / fast      +0.254 / +0.142 /   +0.279 / +0.154 /
                                  +0.076              +0.078
hold, shift slow / typ / fast     +0.254 / +0.142 /   +0.279 / +0.154 /
                                  +0.076              +0.078
TNS, setup and hold               0                   0
clock latency / skew, slow        1.806 / 0.182       1.810 / 0.186
IR drop                           1.09 mV (0.09%)     1.10 mV (0.09%)
power, workload run               22.4 mW             22.6 mW
logic cells / placed cells        33,404 / 41,660     33,564 / 41,907
utilization                       51.8%               51.9%
DRC / router violations           0 / 0               0 / 0
die area                          3,152,826.6 um2     3,152,826.6 um2
instances added / moved           (base)              247 / 0
mutants caught                    25 of 30            26 of 30
================================  ==================  ==================

Flow against sign-off
---------------------

The flow's final reports read the same extraction, scaled by corner, and the
same Liberty as the sign-off (run 10 record):

=======================  ==========  ==========  ==========  ==========
figure                   base flow   sign-off    revision    sign-off
=======================  ==========  ==========  ==========  ==========
setup, func slow         +0.890      +0.890      +0.871      +0.872
hold, func fast          +0.075      +0.076      +0.078      +0.078
setup, shift slow        +2.169      +2.172      +1.710      +1.714
=======================  ==========  ==========  ==========  ==========

Room for the late change
------------------------

``make late-change`` on the final base of run 17, functional mode, extracted
wires scaled by corner:

=====  ========  ==========  ==========
pin    corner    setup       hold
=====  ========  ==========  ==========
A_WEN  slow      +6.375      +0.604
A_WEN  typical   +7.012      +0.344
A_WEN  fast      +7.370      +0.193
A_MEN  slow      +6.423      +0.549
A_MEN  typical   +7.039      +0.312
A_MEN  fast      +7.388      +0.172
=====  ========  ==========  ==========

The recorded spare leaves that still drive registers alone had 322 free sinks.
Two of the recorded leaves near the capture writer now also feed lead cells
and were not counted. In the revision the setup slack at these pins fell by
0.02 ns at most and the hold slack rose slightly (run 12 record).

The solver's ``fit_theta`` to ``word_start_x`` chain has +1.896 ns of setup
slack at slow in run 17, against a worst of +0.890 ns, so the RTL was left as
it is.

Not run or open
---------------

- The kit's density rules were not run (implementation plan, Metal fill and
  density).
- Mutants of the base: 25 of 30. Two survivors are left by the check's own
  analysis (a test-enable mutant that its set-aside rule covers, and a kit
  cell cut out of its proof), and three reach no output (pending row).
- The release bars (``--release``) were run on both configurations after
  this run; their verdicts are in the README.

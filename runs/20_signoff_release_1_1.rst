Run 20: whole sign-off of both revisions for release 1.1
========================================================

Run 20 is the whole sign-off of the base laid out in run 19 (run 19c) and of
the clip-handling revision laid out on it by ``flow/homespun_cal/eco.tcl``,
each with its own configuration and ``--record``. The layouts come from the
scripts of commit aed6908, and the committed views from commit fe94335. The project's own layout checks ran first on each revision
and all passed, 7 of 7 on each::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
  SIGNOFF PASS homespun_cal_eco: 31 passed; not applicable: levels, faults, record

The base's only open check is mutants, 25 of 30 caught against 26 needed, on
its pending row. The revision catches 26 of 30. Lock, rebuilt (the committed
abstract and timing models of run 19), goals and every layout check pass on
both. The late change added 250 instances and moved none (frozen: 0 changes
to ports, pins, outline, placement and clock tree), and ``make
eco-equivalence`` proved the revision's final netlist equal to the patched RTL
with ``scan_en`` held at 0.

Results
-------

================================  ==================  ==================  ==================  ==================
figure (ns unless given)          base, run 18        base, run 20        revision, run 18    revision, run 20
================================  ==================  ==================  ==================  ==================
setup, func slow                  +0.890              +0.952              +0.872              +0.952
setup, func typical / fast        +2.385 / +2.913     +2.307 / +2.885     +2.383 / +2.912     +2.305 / +2.883
setup, shift slow                 +2.172              +2.006              +1.714              +1.649
setup, shift typical / fast       +4.546 / +5.902     +4.452 / +5.823     +4.285 / +5.740     +4.226 / +5.673
hold, slow / typical / fast       +0.254 / +0.142 /   +0.295 / +0.163 /   +0.279 / +0.154 /   +0.273 / +0.153 /
(both modes)                      +0.076              +0.080              +0.078              +0.075
TNS, setup and hold               0                   0                   0                   0
clock latency / skew, slow        1.806 / 0.182       1.730 / 0.176       1.810 / 0.186       1.734 / 0.175
IR drop                           1.09 mV (0.09%)     1.19 mV (0.10%)     1.10 mV (0.09%)     1.22 mV (0.10%)
logic cells / placed cells        33,404 / 41,660     33,837 / 41,953     33,564 / 41,907     33,919 / 42,203
utilization                       51.8%               51.7%               51.9%               51.8%
DRC / router violations           0 / 0               0 / 0               0 / 0               0 / 0
instances added / moved                                                   247 / 0             250 / 0
mutants caught                    25 of 30            25 of 30            26 of 30            26 of 30
================================  ==================  ==================  ==================  ==================

Power by group
--------------

The sign-off's power check, on the workload run at the typical corner, in mW:

=============  ==========  ==========  ==========  ==========
group          base 1.0    base 1.1    rev. 1.0    rev. 1.1
=============  ==========  ==========  ==========  ==========
clock          6.43        6.15        6.47        6.19
sequential     12.70       12.74       12.79       12.83
combinational  2.53        2.39        2.53        2.39
macro          0.76        0.76        0.76        0.76
total          22.42       22.03       22.56       22.16
=============  ==========  ==========  ==========  ==========

Clock power fell by 0.28 mW, 4.3%. The 25 removed tree cells account for
part of it, and the shorter tree of run 19 (insertion 1.909 against 1.990 ns)
for the rest. The two were not measured apart.

Flow against sign-off
---------------------

=======================  ==========  ==========  ==========  ==========
figure                   base flow   sign-off    revision    sign-off
=======================  ==========  ==========  ==========  ==========
setup, func slow         +0.952      +0.952      +0.952      +0.952
hold, func fast          +0.080      +0.080      +0.073      +0.075
setup, shift slow        +2.003      +2.006      +1.646      +1.649
=======================  ==========  ==========  ==========  ==========

Timing models against the sign-off
----------------------------------

``make handoff-signoff-compare`` reads the hand-off check's port slacks, with
an ``sg13g2_buf_4`` on every input as the sign-off has it, and the sign-off's
own port slacks moved to the clock port. The flat block, now timed on the
same cell Liberty, equals the sign-off on every port to 0.000 ns. The model
less the sign-off, over the 195 timed ports (resets apart), in ns:

=======  ================  ================  ====================  ====================
corner   setup, base       hold, base        setup, revision       hold, revision
=======  ================  ================  ====================  ====================
slow     -0.007 to +0.005  -0.006 to +0.005  -0.007 to +0.005      -0.006 to +0.005
typical  -0.005 to +0.004  -0.005 to +0.004  -0.005 to +0.004      -0.005 to +0.004
fast     -0.004 to +0.003  -0.004 to +0.003  -0.004 to +0.003      -0.004 to +0.003
=======  ================  ================  ====================  ====================

On the views of release 1.0, written with the kit's 0.1.4 cell Liberty, the
same comparison read the models up to 0.086 ns pessimistic in setup and
0.032 ns in hold at slow, and ``wgt_ready`` setup failed its 50 ps bound at
every corner. The first run on the new views, with a bound of 5 ps of
optimism, failed 30 ``clk_reg`` outputs at slow hold by 5.0 to 5.3 ps. That is
the driver effect that the model check already allows 15 ps for behind a
driver (Homespun-CAL integration, section Timing models), so the comparison
takes the same bound. The doctored-input test (``make
handoff-signoff-compare-bad``) fails as it must on a port shifted by 0.1 ns
and on a cut row.

Mutants
-------

The tally is that of run 18, because the RTL and the draw did not change. The
version of the sign-off command on this machine (1.6d) was run again on the
mutants of the base before the layout, with the same verdict and the same two
misjudged survivors. ``make mutant-proof`` proves both equal to the frozen RTL
with ``scan_en`` and ``test_mode`` held at 0, in about 10 s each::

  PASS  survivor 18  EQUIVALENT  9.6 s  held scan_en=0,test_mode=0
  PASS  survivor 20  EQUIVALENT  9.7 s  held scan_en=0,test_mode=0

``make mutant-proof-bad`` runs the first with ``scan_en`` free and passes only
on a difference, which the proof found at the data input of a capture SRAM
(73.9 s). No block output was shown to differ in that case, because the proof
compares the macro pins as outputs and stops at the first difference. Each
proof starts from a reset of both domains, where the sign-off's own analysis
starts from zeros, and reads the RTL as the synthesis front end reads it.

Checks repeated on the final revision
-------------------------------------

``make eco-checks-bad`` on the revision of run 19: the clock change check
fails on a moved sink and on a resized tree cell, and the floorplan check
fails on a chain report that gives one flop more than the DEF, as each must.

Room for the late change
------------------------

``make late-change`` on the final base of run 19, functional mode, extracted
wires scaled by corner:

=====  ========  ==========  ==========
pin    corner    setup       hold
=====  ========  ==========  ==========
A_WEN  slow      +6.484      +0.598
A_WEN  typical   +7.084      +0.336
A_WEN  fast      +7.423      +0.179
A_MEN  slow      +6.402      +0.673
A_MEN  typical   +7.039      +0.378
A_MEN  fast      +7.399      +0.205
=====  ========  ==========  ==========

The recorded spare leaves that still drive registers alone had 341 free sinks.
The solver's ``fit_theta`` to ``word_start_x`` chain has +2.507 ns of setup
slack at slow, against a worst of +0.952 ns.

From a clean checkout
---------------------

``make signoff`` on a fresh clone of commit 026da89, with the locked limits
beside it, rebuilt the base from synthesis and the revision from the base's
routed database. Both final DEFs are byte for byte those of run 19 and of the
revision above. Every own check of both passed (7 of 7 each), and make exited
0 after 4,751 s::

  SIGNOFF OPEN homespun_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
  SIGNOFF PASS homespun_cal_eco: 32 passed; not applicable: levels, faults

The record check, which holds the figures to those written above, passed on
both.

Not run or open
---------------

- The kit's density rules were not run (implementation plan, Metal fill and
  density).
- The sign-off's RTL-to-netlist check passes with a note that 444 of 15,719
  compare points of the base (443 of 15,770 of the revision), the lanes'
  multiplier products among them, rest on 20,000 random cycles and not on a
  proof, as in run 18 (457). The revision's final netlist was proved equal to
  the patched RTL in full by ``make eco-equivalence``. The base's final
  netlist has no such proof of its own. CI proves its placed netlist.
- Mutants of the base: 25 of 30, on the pending row, with the stand-in proofs
  above for the two that the check misjudges.
- The release bars (``signoff run --release``) were run on the revision after
  this run and passed (32 checks). They were not run on the base, whose
  mutants check is open.

Run 23: whole sign-off of both revisions for release 1.2
========================================================

Run 23 is the whole sign-off of the base laid out in run 22c and of the
clip-handling revision laid out on it by the unchanged
``flow/homespun_cal/eco.tcl``, each with its own configuration and
``--record``. The layouts come from the scripts of commit c89c554, and the
committed views from commit 864c2df. The project's own layout checks ran
first on each revision and all passed, 8 of 8 on the base (the full proof of
its final netlist now among them) and 7 of 7 on the revision::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
  SIGNOFF OPEN homespun_cal_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The only open check of each is mutants, on its pending row, which starts
with ``tool:``. Lock, rebuilt (the committed abstract and timing models of
run 22c), goals and every layout, timing and power check pass on both. The
late change added 246 instances and moved none (frozen: 0 changes to ports,
pins, outline, placement and clock tree), and ``make eco-equivalence`` proved
the revision's final netlist equal to the patched RTL with ``scan_en`` held
at 0 (12.4 s).

Results
-------

================================  ==================  ==================  ==================  ==================
figure (ns unless given)          base, run 20        base, run 23        revision, run 20    revision, run 23
================================  ==================  ==================  ==================  ==================
setup, func slow                  +0.952              +0.366              +0.952              +0.363
setup, func typical / fast        +2.307 / +2.885     +1.710 / +2.439     +2.305 / +2.883     +1.708 / +2.438
setup, shift slow                 +2.006              +3.104              +1.649              +3.084
setup, shift typical / fast       +4.452 / +5.823     +5.260 / +6.437     +4.226 / +5.673     +5.250 / +6.436
hold, slow / typical / fast       +0.295 / +0.163 /   +0.101 / +0.064 /   +0.273 / +0.153 /   +0.106 / +0.068 /
(both modes)                      +0.080              +0.045              +0.075              +0.047
TNS, setup and hold               0                   0                   0                   0
clock latency / skew, slow        1.730 / 0.176       1.627 / 0.243       1.734 / 0.175       1.630 / 0.238
IR drop                           1.19 mV (0.10%)     1.31 mV (0.11%)     1.22 mV (0.10%)     1.31 mV (0.11%)
logic cells / placed cells        33,837 / 41,953     34,486 / 42,994     33,919 / 42,203     34,589 / 43,240
utilization                       51.7%               52.3%               51.8%               52.4%
DRC / router violations           0 / 0               0 / 0               0 / 0               0 / 0
instances added / moved                                                   250 / 0             246 / 0
mutants caught                    25 of 30            24 of 30            26 of 30            25 of 30
================================  ==================  ==================  ==================  ==================

Setup at the slow corner of the functional mode fell by 0.59 ns, on the
compares of the capture banks' read words and on the renormalizer's path
from ``wgt_ready``, and stays positive. Shift setup rose by 1.1 ns. The worst
hold, at the fast corner, fell from +0.080 to +0.045 ns, still under the
flow's repair margin of 0.1 ns.

Power by group
--------------

The sign-off's power check, on the workload run at the typical corner, in mW:

=============  ==========  ==========  ==========  ==========
group          base 1.1    base 1.2    rev. 1.1    rev. 1.2
=============  ==========  ==========  ==========  ==========
clock          6.15        4.30        6.19        4.34
sequential     12.74       8.01        12.83       8.10
combinational  2.39        2.42        2.39        2.42
macro          0.76        0.77        0.76        0.77
total          22.03       15.50       22.16       15.63
=============  ==========  ==========  ==========  ==========

The base came down by 6.53 mW (29.7%) and the revision by 6.53 mW (29.5%),
against targets of 17.6 and 17.7 mW. OpenROAD on the project's own activity
gave 15.29 mW for the base (run 22 record), 0.21 mW under the sign-off.
The clock group fell by 1.85 mW and the flip-flops by 4.73 mW; logic and
SRAMs stayed within 0.03 mW.

Timing models against the sign-off
----------------------------------

``make handoff-signoff-compare`` on both revisions, with an ``sg13g2_buf_4``
on every input, over the 195 timed ports (resets apart); the flat block
equals the sign-off on every port to 0.000 ns. Model less sign-off, in ns:

=======  ================  ================  ====================  ====================
corner   setup, base       hold, base        setup, revision       hold, revision
=======  ================  ================  ====================  ====================
slow     -0.004 to +0.003  -0.003 to +0.004  -0.004 to +0.003      -0.003 to +0.004
typical  -0.004 to +0.002  -0.003 to +0.003  -0.004 to +0.002      -0.003 to +0.003
fast     -0.003 to +0.002  -0.002 to +0.002  -0.002 to +0.002      -0.002 to +0.002
=======  ================  ================  ====================  ====================

Both runs passed all 2,346 comparisons. The model check of ``make handoff``
passed 2,340 on each revision.

Mutants
-------

The new RTL moved the draw: most of its 30 mutants are those of release 1.1
under new numbers, and some fall in the new gating logic. The base catches 24 of 30 and the
revision 25 of 30, against 26 needed; control logic 19 of 20 in both.
Four survivors are those of release 1.1: the inverted clock of the held
read-data gate of the register crossing (14), ``test_mode`` stuck at 1 on
the scan output gate of chain 7 (19), ``scan_en`` stuck at 0 in one gate's
test enable, now the gate of reference bank 0's first read word (20), and
the renormalizer's first-branch tag without reset (29). The solver's
no-estimate flag stuck at 0 (24) survives in the base alone, as before. The
new survivor, 11, inverts bit 5 of the compare of the estimate memory's third
read word, so that a read whose word differs from the last in that bit
alone is not loaded. The workload never reads two such words in a row, and
the testbench is locked for this release. Survivors 19 and 20 are the ones
that the check's own analysis misjudges. Without them both revisions meet
the bar, and both rows say so. ``make mutant-proof`` proves both equal to the
frozen RTL with ``scan_en`` and ``test_mode`` held at 0::

  PASS  survivor 20  EQUIVALENT  9.3 s  held scan_en=0,test_mode=0
  PASS  survivor 19  EQUIVALENT  9.4 s  held scan_en=0,test_mode=0

With its gate's enable a compare, survivor 20 loads the same word even with
``scan_en`` free. ``make mutant-proof-bad`` therefore makes the same change
on the code window gate, whose registers load in every cycle that it is
open, and passes only on the difference, which the proof found at the write
data of reference bank 7 in frame 4 (42.3 s). The same change on capture
port 0's gate, the bad case of release 1.1, ended without an answer after
412 s.

Room for the late change
------------------------

``make late-change`` on the final base of run 22c, functional mode:

=====  ========  ==========  ==========
pin    corner    setup       hold
=====  ========  ==========  ==========
A_WEN  slow      +6.468      +0.486
A_WEN  typical   +7.052      +0.285
A_WEN  fast      +7.384      +0.161
A_MEN  slow      +6.404      +0.540
A_MEN  typical   +7.018      +0.312
A_MEN  fast      +7.367      +0.179
=====  ========  ==========  ==========

The recorded spare leaves, now counted on the free clock alone, have 56 free
sinks on leaves that drive registers alone (341 in run 20, gated leaves
included). The change script hung the 17 new flip-flops on seven leaves, 39
to 205 um from them (20 to 134 um in release 1.1), and the clock slew at a
clip flag is 124 ps at the typical corner, under the sign-off's 150 ps.

From a clean checkout
---------------------

``make signoff`` on a fresh clone of commit a12168c, with the locked limits
beside it, rebuilt the base from synthesis and the revision from the base's
routed database. Both final DEFs are byte for byte those of run 22c and of
the revision above. Every own check of both passed (8 of 8 on the base, 7 of
7 on the revision), and make exited 0 after 4,807 s::

  SIGNOFF OPEN homespun_cal (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
  SIGNOFF OPEN homespun_cal_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The record check, which holds the figures to those written above, passed on
both. ``make ci`` passed 15 of 15 steps on another clean clone with an empty
HOME in 706 s, while this run went on beside it.

Not run or open
---------------

- The kit's density rules were not run (implementation plan, Metal fill and
  density).
- The sign-off's RTL-to-netlist check passes with a note that 447 of 15,719
  compare points of the base, the lanes' multiplier products among them,
  rest on 20,000 random cycles and not on a proof. The base's final netlist
  is now proved equal to the RTL in full by ``make final-equivalence`` (12.4
  s, one of the layout checks), and its changed copy is found by ``make
  final-equivalence-bad``.
- Mutants of both revisions, on their pending rows, with the stand-in proofs
  above for the two that the check misjudges and survivor 11 listed.
- The release bars (``signoff run --release``) were not run, because the
  mutants check of both revisions is open.

Run 48: sign-off of release 2.2 at 120 and 150 MHz
==================================================

Run 48 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
dc81570, with the locked limits beside it and an empty HOME. It
synthesized the base, laid out all three revisions, wrote their hand-off
views, ran the project's layout checks and signed off the six
configurations, both grades of a revision side by side. Its final layouts
equal those of layout run 47l byte for byte (final DEF), and the hand-off
views that dc81570 carries equal the built ones.

Verdicts
--------

::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants
  SIGNOFF OPEN homespun_cal_150 (not signed off): 29 passed; open: mutants
  SIGNOFF PASS homespun_cal_eco: 31 passed
  SIGNOFF PASS homespun_cal_eco_150: 31 passed
  SIGNOFF PASS homespun_cal_eco2: 31 passed
  SIGNOFF PASS homespun_cal_eco2_150: 31 passed

The base is open on its mutants row alone, with the same five survivors as
in run 46 (25 of 30 and one proved equivalent, control logic 18 of 20).
Every layout check of all three revisions passed, the clock checks among
them, and so did the routed spare report and both equivalence checks of the
revisions.

Power
-----

The power bars, run by ``make release-checks`` after the six sign-off runs::

  homespun_cal: 15.017 mW, clock group 4.188 mW, within the bar of 15.9 mW
  homespun_cal_eco: 15.132 mW, clock group 4.211 mW, within the bar of 16.0 mW
  homespun_cal_eco2: 15.151 mW, clock group 4.218 mW, within the bar of 16.1 mW
  power bars: PASS

The same check failed all three revisions on the reports of run 46 (15.984,
16.096 and 16.148 mW). Against release 2.1 the clock group fell by 0.90,
0.90 and 0.93 mW, the sequential group is unchanged within 0.01 mW and the
logic group fell by 0.07 mW.

==========================  ==========  ==========  ==========
figure                      base        clip        clip
                                        handling    status
==========================  ==========  ==========  ==========
power, 120 MHz              15.017 mW   15.132 mW   15.151 mW
clock group, 120 MHz        4.188 mW    4.211 mW    4.218 mW
power, 150 MHz              17.499 mW   17.642 mW   17.665 mW
IR drop, 120 MHz            0.92 mV     0.92 mV     0.92 mV
IR drop, 150 MHz            1.15 mV     1.15 mV     1.15 mV
==========================  ==========  ==========  ==========

The spares' cost against release 1.3 is +0.417 mW (15.017 against 14.60 mW),
still over its bar of 0.4 mW.

Failures
--------

``make signoff`` exited 2, for two reasons.

The clip-status revision's comparison of load estimates with routed slews
fails on 3 of the 64 changed nets over 0.3 ns, the row
``clip-status-estimates``::

  clip_status_046_repeated_43 slew 0.275/0.505 ns (x1.84), wire 838/1077 um (x1.29)
  clip_status_access_wdata_3_repeated_44 slew 0.280/0.437 ns (x1.56), wire 832/1015 um (x1.22)
  spare_g44_dff_0_scan slew 0.502/0.769 ns (x1.53), wire 436/568 um (x1.30)

All 200 nets that it times meet the slew limit.

The power report by phase stopped on all three revisions in its table
script, after the power itself had been computed::

  FAIL clock nets reach pins that are neither tree, gate nor register clock pins: ANTENNA_2/A

The route stage's antenna repair had put a diode on a clock wire, which the
script did not expect and so failed on, as it is written to. Commit
c93b146 passes a diode over, and the script of that commit then wrote the
tables from run 48's reports in the clone. With the SRAM clock pins counted
by access the base takes 16.66 mW over the whole run, 5.02 mW while codes
and weights load, 30.81 to 30.86 mW in each pass and 4.92 mW in the tail.

After the run
-------------

``make handoff-signoff-compare`` on all three revisions, in the clone:
2,346 of 2,346 items passed on each.

``signoff run --release`` on the four passing configurations, in the same
clone after the record run, each with its own output folder::

  SIGNOFF PASS homespun_cal_eco: 32 passed
  SIGNOFF PASS homespun_cal_eco_150: 32 passed
  SIGNOFF PASS homespun_cal_eco2: 32 passed
  SIGNOFF PASS homespun_cal_eco2_150: 32 passed

CI (``.ci/run`` on a clean clone of dc81570 with an empty HOME, beside run
48): 23 of 23 steps passed in 531 s.

Not run: the kit's density rules.

Run 07: first whole sign-off, four lanes
========================================

The whole sign-off ran on the four-lane layout of run 04 (commit 8db9449 for the layout; the clock tree, routing and GDS stages were redone once during the run from the same scripts, so the checks read the layout of those scripts). Of 33 checks, 28 passed, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, mutants stayed open on its pending row, and ``record`` failed because runs/signoff.csv had no row yet::

  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          13 of 13 items passed
  PASS  gatesim      14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  OPEN  mutants      25 of 30 caught (at least 85 %)
  ERROR record       runs/signoff.csv has no row for homespun_cal
  SIGNOFF FAIL homespun_cal (not signed off): 28 passed; failed: record; open: mutants

==============================  ==================
figure                          run 07
==============================  ==================
setup slack, slow, func         +0.508 ns
hold slack, fast, func          +0.032 ns
clock latency, slow             1.864 ns
clock skew                      0.319 ns
power (workload)                22.08 mW
IR drop                         1.1 mV (0.09%)
logic cells (sign-off count)    36,814
utilization                     51.7%
DRC and router violations       0 and 0
==============================  ==================

The run decided the lane count. The sign-off's size figure counts inverters, which the synthesis report had set apart, and by that figure four lanes give 36,814 logic cells against the planned 32,000. Three lanes give 33,404, the nearest, so the design moved to three lanes (trial synthesis record). The rtl check rests 531 of 16,802 compare points, all in the lanes' partial products, on random cycles. DRC ran without the density rules.

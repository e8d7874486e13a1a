Run 46: sign-off of release 2.1 at 120 and 150 MHz
==================================================

Run 46 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
1de3849, with the locked limits beside it and an empty HOME. It
synthesized the base, laid out all three revisions, wrote their hand-off
views, ran the project's layout checks and signed off the six
configurations, both grades of a revision side by side. Its final layouts
equal those of layout run 45m byte for byte (final DEF), and the hand-off
views that 1de3849 carries equal the built ones.

Two earlier attempts were stopped and are not the record. The first, on
941ca55, was stopped during the base's layout when the clip-status
revision's setup at 150 MHz was found short in a development build
(run 45j). The second, on 33d4e80, ran the base and the clip-handling
revision to their verdicts and was stopped when CI's placed spare report
failed on that layout (run 45l). Its sign-off runs failed the rtl,
routing, drc and antenna checks only on their pending rows, which nothing
failed under any more::

  fail pending/run: nothing fails under the pending row homespun_cal*:rtl:run: remove the row

and those rows were removed (1f87e62).

Verdicts
--------

::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants
  SIGNOFF OPEN homespun_cal_150 (not signed off): 29 passed; open: mutants
  SIGNOFF PASS homespun_cal_eco: 31 passed
  SIGNOFF PASS homespun_cal_eco_150: 31 passed
  SIGNOFF PASS homespun_cal_eco2: 31 passed
  SIGNOFF PASS homespun_cal_eco2_150: 31 passed

The base is open on its mutants row alone, which starts with ``tool:``:
25 of 30 caught, one more proved equivalent (the register bridge's
acknowledge record without reset), control 18 of 20.

Figures
-------

==============================  ===============  ===============  ===============
figure (slow setup, fast hold)  base             clip handling    clip status
==============================  ===============  ===============  ===============
setup, func, 150 MHz            +0.248 ns        +0.245 ns        +0.245 ns
setup, func, 120 MHz            +1.915 ns        +1.912 ns        +1.912 ns
setup, shift (120 MHz grade)    +3.647 ns        +3.585 ns        +2.755 ns
hold, fast                      +0.100 ns        +0.100 ns        +0.099 ns
power, typical, 150 / 120 MHz   18.659 / 15.984  18.799 / 16.096  18.861 / 16.148
clock group, 120 MHz            5.086 mW         5.107 mW         5.146 mW
IR drop, 120 / 150 MHz          0.78 / 0.98 mV   0.81 / 1.01 mV   0.81 / 1.01 mV
logic / placed cells            33,816 / 42,665  33,769 / 42,903  34,176 / 42,903
clock insertion / skew (check)  1.990 / 0.230    1.995 / 0.235    1.999 / 0.229
SRAM leads, slow (check)        1.004 to 1.143   1.004 to 1.143   1.004 to 1.152
DRC, router, antenna            0, 0, 0          0, 0, 0          0, 0, 0
==============================  ===============  ===============  ===============

The clip-handling change added 238 cells and moved none. The clip-status
change used 149 spares and added, moved and resized no cell; it routed
329 nets, 53 of them giving way at new pins.

The project's checks: every layout check of the base and the clip-handling
revision passed, with the placed and routed spare reports (996 cells, 50
groups, 48 flip-flops). The clip-status revision's clock check failed on one
lead, and its routed estimate comparison on two nets (below)::

  FAIL func/slow: u_renorm.u_nominal_mem.u_sram clock pin 1.152 ns ahead of its 76 registers (0.95 to 1.15)

The metal-only change cannot trim the tree; the same lead is 1.143 ns on
the base, and the rerouted nets beside it moved it by 9 ps.

``make signoff`` exited with 2, on those two checks of the clip-status
revision. Its release checks passed: the revisions' equivalence checks
(eco-equivalence and eco2-equivalence, EQUIVALENT) and the power reports by
phase of all three final layouts, which were written but not read for this
record.

Against targets
---------------

Missed: the workload power at 120 MHz on the base (15.984 against
15.9 mW) and on the clip-handling revision (16.096 against 16.0 mW), with
the clock group 0.20 mW above run 43 on the new placement; the spares'
cost against release 1.3 (+1.38 mW); the clip-status revision's nominal
memory lead (1.152 against 1.15 ns); the clip-status revision's power at
120 MHz (16.148 against 16.1 mW); and the clip-status mapping's routed
comparison, on 2 of 63 nets::

  clip_status_046_repeated_41 slew 0.259/0.405 ns (x1.56), wire 794/1054 um (x1.33)
  spare_g44_dff_0_scan slew 0.480/0.751 ns (x1.57), wire 415/580 um (x1.40)

Met that run 43 missed: the clip-status revision's setup at 150 MHz
(+0.245 ns) and its shift setup (+2.755 ns against +2.5 ns), the register
skew (0.230 ns on the base), DRC, antennas and the rtl check.

``signoff run --release`` on the four passing configurations, in the same
clone after the record run, each with its own output folder::

  SIGNOFF PASS homespun_cal_eco: 32 passed
  SIGNOFF PASS homespun_cal_eco_150: 32 passed
  SIGNOFF PASS homespun_cal_eco2: 32 passed
  SIGNOFF PASS homespun_cal_eco2_150: 32 passed

Not run: the kit's density rules.

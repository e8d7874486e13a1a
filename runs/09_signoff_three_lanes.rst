Run 09: whole sign-off of the three-lane layout
===============================================

The whole sign-off ran on the final layout of run 08 (flow at commit e0a541e, with the capacitance repair of the route stage) and recorded its figures in runs/signoff.csv. All checks that had something to judge passed except mutants, which stays open on its pending row::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          13 of 13 items passed
  PASS  gatesim      14 of 14 items passed
  PASS  ir           2 of 2 items passed
  OPEN  mutants      1 of 2 items passed
  SIGNOFF OPEN homespun_cal (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Slack in ns, with extracted parasitics and 5% derates:

=====  ========  =======  =======  =======  ========  =======
mode   corner    setup    hold     mode     corner    setup
=====  ========  =======  =======  =======  ========  =======
func   slow      +0.383   +0.250   shift    slow      +2.171
func   typical   +2.097   +0.139   shift    typical   +4.720
func   fast      +2.705   +0.062   shift    fast      +6.097
=====  ========  =======  =======  =======  ========  =======

Hold slack in shift equals that in func within 0.1 ps at every corner.

==============================  ================  ================
figure                          run 07 (4 lanes)  run 09 (3 lanes)
==============================  ================  ================
setup slack, slow, func         +0.508 ns         +0.383 ns
hold slack, fast                +0.032 ns         +0.062 ns
clock latency                   1.864 ns          1.569 ns
clock skew                      0.319 ns          0.210 ns
port skew                       0.138 ns          0.103 ns
power (workload)                22.08 mW          21.78 mW
IR drop                         1.1 mV            0.78 mV (0.06%)
logic cells                     36,814            33,404
placed cells                    45,185            41,235
utilization                     51.7%             51.4%
DRC and router violations       0 and 0           0 and 0
update cycles (bench)           17,948            23,914
==============================  ================  ================

The project's own layout checks passed on this layout, except the SRAM clock lead of three macros (pending list). The rtl check again rests the lanes' partial products on random cycles, and DRC ran without the density rules. The IR drop is read with the grid fed over all its TopMetal1 straps, since the block's supply pins are those straps.

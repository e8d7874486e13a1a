Run 34: sign-off of release 1.4 from a clean checkout
=====================================================

Run 34 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
af1cd5b, with the locked limits beside it and an empty HOME. It synthesized
the base, laid it out to GDS with its spares, wrote its hand-off views, ran
the project's layout checks, the spare report and the whole sign-off, laid
out the clip-handling revision on it with the change script and signed it
off, then built the clip-status revision on that in metal alone and signed
it off. While the base was being signed off, the commits up to 45cc518 were
pulled into the clone: they changed the clip-status revision's mapping
script (run 33b), committed its hand-off views and the open rows, and left
every input of the base and the clip-handling revision as it was. The run
took 133 minutes and exited 0. The final DEFs of the base and of the
clip-handling revision equal those of layout run 32g byte for byte, and that
of the clip-status revision equals run 33b's::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
  SIGNOFF PASS homespun_cal_eco: 31 passed; not applicable: levels, faults, record
  SIGNOFF OPEN homespun_cal_eco2 (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

The base's only open check is mutants, on its ``tool:`` row, with the same
survivors as in release 1.3. The clip-status revision's only open check is
electrical::

  fail slew/func/slow_1p08V_125C: 15 pins over; worst spare_g04_mux2_0/A1 2.744 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_capture.g_port[1].clipped[7]$_DFFE_PN0P_/Q 434.8 fF (at most 300)

Its frozen check passed 7 of 7 (ports, pins, pin order, outline, placement,
base layers and clock tree against the routed clip-handling revision), and
its goal of 0 cells added, moved or resized passed. The clip-handling
revision's release run, ``signoff run signoff/homespun_cal_eco.toml
--release`` in the clone after this run, passed::

  SIGNOFF PASS homespun_cal_eco: 32 passed; not applicable: levels, faults

No release run of the base or of the clip-status revision was made, because
each has an open check.

Results
-------

==================================  ====================  ====================  ====================
figure (ns unless given)            base                  clip handling         clip status
==================================  ====================  ====================  ====================
setup, func slow / typ / fast       +0.850 / +2.088 /     +0.855 / +2.086 /     +0.801 / +2.079 /
                                    +2.725                +2.724                +2.724
setup, shift slow / typ / fast      +3.184 / +5.259 /     +3.104 / +5.138 /     +1.599 / +4.409 /
                                    +6.383                +6.269                +5.969
hold, slow / typical / fast         +0.240 / +0.160 /     +0.241 / +0.161 /     +0.244 / +0.163 /
                                    +0.101                +0.101                +0.101
TNS, setup and hold                 0                     0                     0
power (mW): total / clock /         15.32 / 4.42 / 7.80   15.44 / 4.44 / 7.89   15.49 / 4.48 / 7.90
sequential
IR drop                             0.80 mV (0.07%)       0.80 mV (0.07%)       0.80 mV (0.07%)
logic cells / placed cells          33,340 / 41,946       33,458 / 42,144       33,743 / 42,144
cells added / moved / resized                             198 / 0 / 0           0 / 0 / 0
nets rerouted (sign-off)                                                        348
DRC / router violations             0 / 0                 0 / 0                 0 / 0
mutants caught, all / control       25 of 30 / 18 of 20   26 of 30 / 18 of 20   26 of 30 / 18 of 20
update time                         23,914 cycles         23,914 cycles         23,914 cycles
==================================  ====================  ====================  ====================

The clip-status revision's logic cells are those of a synthesis of its RTL,
the reference of its proof. Its layout adds no cell and takes 110 spares.

Own checks
----------

The base passed 9 of 9 layout checks (clock tree with every spare
flip-flop on the free clock, GDS layers, floorplan with the chains'
balance without their spare flip-flops, scan shift, reset states, SRAM pin
registers, mutant stand-in proofs, wrapper proofs and the full proof of
the final netlist) and the spare report. The clip-handling revision passed
7 of 7, and the clip-status revision 9 of 9, with the comparison of its
layout against its start (no cell added, moved, resized or removed, grid,
pins and the wires of 42,146 nets unchanged) and the check that every cell
between the register read data's old and new nets is a spare of the
register file's cluster.

Not run in this record: the kit's density rules, ``make eco-equivalence``
and ``make eco2-equivalence`` (the sign-off's equiv and rtl checks ran on
all three; ``make eco2-equivalence`` passed on the same layout in run 33b),
and the power report by phase. ``make handoff-signoff-compare`` was run
after this record on its sign-off folders and passed 2,346 of 2,346 items on
each revision.

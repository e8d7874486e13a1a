Run 37: sign-off of release 1.5 from a clean checkout
=====================================================

Run 37 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
fc96f20, with the locked limits beside it and an empty HOME, into which
nothing was pulled during the run. It synthesized the base, laid it out to
GDS with its spares on the grid, wrote its hand-off views, ran the project's
layout checks, the routed spare report and the whole sign-off, laid out the
clip-handling revision on it with the change script and signed it off,
built the clip-status revision on that in metal alone and signed it off,
and then ran the revisions' equivalence checks and the power report by
phase on all three final layouts (``make release-checks``). The run took 152 minutes and ended with exit status 2: the routed spare
report, one of the project's own checks in it, failed on one figure (below),
and every other step passed or ended as its open row states. The final
DEFs of all three revisions equal those of layout run 36m byte for byte::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
  SIGNOFF PASS homespun_cal_eco: 31 passed; not applicable: levels, faults, record
  SIGNOFF OPEN homespun_cal_eco2 (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

The base's only open check in the sign-off is mutants, on its ``tool:`` row,
with the same survivors as in release 1.4 (13, 19, 20, 24, 29 of the draw,
90 and 105 of the control draw, the last two now proved on their units by
``make mutant-proof``). The project's routed spare report failed on one
figure of the base::

  routed: 1 spare with the output under a clock wire taken out (spare_regs_dff_16)
  FAIL cluster: 17 free dff within 50 um of u_regs.access_rdata*, 18 needed

The clip-status revision's only open check is electrical, on one net, the
read-data select of the register file's new registers (its pending row)::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_regs_mux2_10/A1 2.61 ns (at most 2.507), spare_g11_nor2_0/Y 2.6 ns (at most 2.507)

Its frozen check passed 7 of 7 (ports, pins, pin order, outline, placement,
base layers and clock tree against the routed clip-handling revision), its
goal of 0 cells added, moved or resized passed, and its own checks passed 9
of 9, the cluster check among them. The 16 flag nets that broke 21 limits in
release 1.4 meet every limit.

The clip-handling revision's release run, ``signoff run
signoff/homespun_cal_eco.toml --release`` in the clone after its record run,
passed::

  SIGNOFF PASS homespun_cal_eco: 32 passed; not applicable: levels, faults

Results
-------

==================================  ====================  ====================  ====================
figure (ns unless given)            base                  clip handling         clip status
==================================  ====================  ====================  ====================
setup, func slow / typ / fast       +1.064 / +2.241 /     +1.057 / +2.239 /     +1.050 / +2.237 /
                                    +2.837                +2.836                +2.835
setup, shift slow / typ / fast      +2.811 / +4.949 /     +2.785 / +4.935 /     +2.664 / +4.922 /
                                    +6.167                +6.159                +6.152
hold, slow / typical / fast         +0.296 / +0.177 /     +0.295 / +0.177 /     +0.283 / +0.176 /
                                    +0.100                +0.096                +0.099
TNS, setup and hold                 0                     0                     0
power (mW): total / clock /         15.23 / 4.36 / 7.80   15.36 / 4.39 / 7.89   15.39 / 4.41 / 7.89
sequential
IR drop                             1.32 mV (0.11%)       1.33 mV (0.11%)       1.34 mV (0.11%)
logic cells / placed cells          33,340 / 42,508       33,458 / 42,706       33,743 / 42,706
cells added / moved / resized                             198 / 0 / 0           0 / 0 / 0
nets rerouted (sign-off)                                                        273
clock insertion / skew (clock       1.925 / 0.263         1.924 / 0.263         1.953 / 0.289
check, slow)
SRAM leads, slow                    0.632 to 0.789        0.635 to 0.789        0.637 to 0.790
DRC / router violations             0 / 0                 0 / 0                 0 / 0
mutants caught, all / control       25 of 30 / 18 of 20   26 of 30 / 18 of 20   26 of 30 / 18 of 20
==================================  ====================  ====================  ====================

The worst shift path of the base and of the clip-handling revision is the
bound on the core reset input (``rst_core_n`` to the registers that it
resets), and their register read paths lie above it. In the clip-status
revision the register read path is the worst shift path, +2.664 ns from
``u_bridge.held_addr[8]`` to ``u_regs.access_rdata[11]``. The model comparison with the sign-off's port slacks (``make
handoff-signoff-compare``, run in the clone after the run) passed 2,346 of
2,346 items on each revision.

Release checks
--------------

``make eco-equivalence`` and ``make eco2-equivalence`` proved the final
netlists of both revisions equal to their patched RTL (equivalent, with
``scan_en`` held at 0).

The power report by phase (``make power-report`` on each final layout, the
layout tool's report on the base testbench's workload run at the typical
corner) gives, with the SRAM clock pins counted by access (mW):

===========  ==============  ==============  ==============
window       base            clip handling   clip status
===========  ==============  ==============  ==============
whole run    16.81           16.89           16.93
loading      5.36            5.42            5.45
each pass    30.73 to 30.78  30.82 to 30.87  30.87 to 30.93
tail         5.26            5.32            5.35
===========  ==============  ==============  ==============

The layout tool's own total without that count is 12.36 mW on the base,
against the sign-off's 15.23 mW, as in run 21 (run 21 record).

Not run
-------

The kit's density rules, as in every release. The release runs of the base
and of the clip-status revision, because each has an open check.

Run 40: sign-off of release 1.6 from a clean checkout
=====================================================

Run 40 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
9e13136, with the locked limits beside it and an empty HOME, into which
nothing was pulled during the run. It synthesized the base, laid it out to
GDS, wrote its hand-off views, ran the project's layout checks, the routed
spare report and the whole sign-off, laid out the clip-handling revision on
it with the change script and signed it off, built the clip-status revision
on that in metal alone with the load-checked mapping and signed it off, set
the mapping's estimates beside the routed slews, and ran the revisions'
equivalence checks and the power report by phase on all three final layouts
(``make release-checks``). The run took 151 minutes and ended with exit
status 0::

  SIGNOFF OPEN homespun_cal (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
  SIGNOFF PASS homespun_cal_eco: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS homespun_cal_eco2: 31 passed; not applicable: levels, faults, record

Run 39 and the views
--------------------

Run 39 was the same command on a clean clone of 0dface4, the first commit
with the flow of release 1.6. Its layouts of all three revisions equal those
of run 40 byte for byte (final DEF and netlist), and every figure of its
sign-off equals run 40's. Its three sign-offs failed the ``rebuilt`` check
alone, because the committed hand-off views were still those of layout run
36m::

  fail handoff/homespun_cal/homespun_cal.lef: differs from build/handoff/homespun_cal/homespun_cal.lef
  SIGNOFF FAIL homespun_cal (not signed off): 28 passed; failed: rebuilt; open: mutants; ...

The views of run 39 (abstract and the three timing models of each revision)
and its picture of the routed base were committed in 9e13136, and run 40 was
made on that commit. Its placement equals that of layout run 36m, so the
tree stage is the one that run 38 routed again.

Results
-------

The base's only open check is mutants, on its ``tool:`` row, with the same
survivors as in releases 1.4 and 1.5 (13, 19, 20, 24 and 29 of the draw, 90
and 105 of the control draw). The project's layout checks passed on all
three revisions (9 on the base, 7 on the clip-handling revision and 10 on
the clip-status revision, ``eco2-map-bad`` among them), and so did the
routed spare report::

  routed: 0 spares with the output under a clock wire taken out
  dff         18     18
  spare report PASS: 0 failures
  PASS  eco2-map-bad  19 s  PASS  the load check stops the mapping by length alone on the read-data select (_057_), exit 1

The clip-status revision's electrical check passed on every mode and corner,
its frozen check passed 7 of 7 against the routed clip-handling revision,
and its goal of 0 cells added, moved or resized passed. The mapping used 142
spares, 59 of them ``buf_4``, of which the load check added 23, and rerouted
316 nets (266 with changed pins, 50 giving way). Timed on the sign-off's own
layout and parasitics, the 194 changed nets meet the slew limit, the worst
at 1.40 ns (``_0499_``), and the routed slew was 0.91 times the estimate at
the median and at most 2.8 times it. The read-data select::

  clip_status_005              12.9     12.6      5.6      7.2   0.178   0.230   1.29    2.507  spare_g11_nor2_0/Y
  clip_status_005_repeated_34 437.3    957.6     73.6    207.7   0.153   0.386   2.52    2.507  spare_regs_mux2_10/A1

Both revisions' final netlists were proved equal to their patched RTL
(``make eco-equivalence`` and ``make eco2-equivalence``, EQUIVALENT).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - clip handling
     - clip status
   * - setup func slow / typical / fast (ns)
     - +1.068 / +2.320 / +2.871
     - +1.068 / +2.319 / +2.871
     - +1.062 / +2.317 / +2.870
   * - setup shift slow / typical / fast (ns)
     - +2.662 / +4.854 / +6.095
     - +2.619 / +4.842 / +6.088
     - +2.549 / +4.832 / +6.087
   * - hold slow / typical / fast (ns)
     - +0.293 / +0.177 / +0.097
     - +0.287 / +0.173 / +0.096
     - +0.280 / +0.166 / +0.094
   * - power, typical, workload (mW)
     - 15.25
     - 15.38
     - 15.41
   * - clock, sequential, logic, macro (mW)
     - 4.30, 7.78, 2.44, 0.73
     - 4.33, 7.87, 2.45, 0.73
     - 4.35, 7.88, 2.46, 0.73
   * - power by phase, whole run (mW)
     - 16.83
     - 16.91
     - 16.95
   * - placed cells
     - 42,987
     - 43,191
     - 43,191
   * - IR drop (mV)
     - 1.33
     - 1.34
     - 1.34
   * - clock check, slow: latest register, skew, SRAM leads (ns)
     - 1.870, 0.249, 0.635 to 0.775
     - 1.870, 0.249, 0.632 to 0.775
     - 1.901, 0.278, 0.633 to 0.781
   * - mutants caught
     - 25 of 30
     - 26 of 30
     - 26 of 30

The power by phase counts the SRAM clock pins by access. The base draws 5.30
mW while codes and weights load, 30.8 to 30.9 mW in each pass and 5.20 mW in
the tail. The spare cells of the base draw 0.249 mW, all in the 48
flip-flops.

After the run, ``make handoff-signoff-compare`` in the clone held the
timing models of each revision to the sign-off's port slacks, 2,346 of
2,346 items on each, from 19 ps pessimistic (the hold of ``wgt_ready``) to
3 ps optimistic. ``signoff run --release`` then passed on both revisions in
the clone::

  SIGNOFF PASS homespun_cal_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS homespun_cal_eco2: 32 passed; not applicable: levels, faults

Not run or open
---------------

- The kit's density rules were not run, as in every release.
- The base's release run was not made, because its mutants check is open.
- The spare-power row stays open: the base's 15.25 mW is 0.65 mW over
  release 1.3's, against a bar of 0.4 mW.

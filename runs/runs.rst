Runs
====

Each run is a ``make`` of the layout, with the stages whose inputs did not change
taken from the run before. Setup figures are the flow's own reports at the slow
corner (1.08 V, 125 C) with 250 ps uncertainty, hold figures at the fast corner,
over both modes from run 04 on, all with the 5% derates. Up to run 08 the flow
timed the cells with the kit's Liberty and the wires with its own extraction,
one set for every corner, so its final figures do not track the sign-off
rows; from run 10 on it times them as the sign-off does (run 10 record).
Placement and global-route figures use
ideal clocks, the others propagated clocks. Overflow is the global router's
total after its extra iterations, and the DRC count is the detailed router's.
Run 12 is the clip-handling revision, a change on the final layout of run 08.
Run 33 is the clip-status revision, rewired in metal on the rebuilt clip-handling
revision of the base with spare cells.
The routed clock row of run 15 is the stage between route and finish, which
routes only the nets that it changes.
From run 41 on, the setup figures are timed at the core period of 6.666 ns
of the 150 MHz grade, and the extracted row is the routed clock stage's
timing on the extracted routes before its setup repair.

====  ========  ============  ===============  ======  ========  ===  ==========  ================
Run   Reached   Stage         WNS / TNS        Hold    Overflow  DRC  Area (um2)  Record
====  ========  ============  ===============  ======  ========  ===  ==========  ================
01    GDS       placement     +0.790 / 0       -0.284                 1,614,895
01              global route  +0.318 / 0       -0.291  8
01              clock tree    +0.227 / 0       +0.100
01              final         +0.202 / 0       +0.057  0         0    1,642,169   `run 01 record`_
02    GDS       placement     +0.876 / 0       -0.289                 1,615,693
02              global route  +0.110 / 0       -0.288  0
02              clock tree    +0.718 / 0       +0.100
02              final         +0.593 / 0       +0.068  0         0    1,647,111   `run 02 record`_
03    GDS       clock tree    +0.190 / 0       +0.100
03              final         +0.425 / 0       +0.013  0         0    1,647,336   `run 03 record`_
04    GDS       placement     +0.797 / 0       -0.291                 1,616,009
04              global route  +0.155 / 0       -0.293  0
04              clock tree    +0.490 / 0       +0.100
04              final         +0.475 / 0       +0.050  0         0    1,652,005   `run 04 record`_
06    routed    clock tree    +0.508 / 0       +0.100
06              final         +0.303 / 0       +0.064  0         0    1,653,563   `run 06 record`_
07    sign-off  sign-off      +0.508 / 0       +0.032  0         0    1,652,005   `run 07 record`_
08    GDS       placement     +0.766 / 0       -0.294                 1,560,359
08              clock tree    +0.560 / 0       +0.100
08              final         +0.260 / 0       +0.074  0         0    1,592,797   `run 08 record`_
09    sign-off  sign-off      +0.383 / 0       +0.062  0         0    1,592,797   `run 09 record`_
10a   routed    clock tree    +0.523 / 0       +0.100
10a             final         +0.807 / 0       +0.035            0                `run 10 record`_
10a   sign-off  slack only    +0.808 / 0       +0.078
10b   routed    placement     +0.815 / 0       -0.289
10b             clock tree    +0.620 / 0       +0.100
10b             final         +0.891 / 0       +0.073  2         0    1,605,863   `run 10 record`_
10b   sign-off  slack only    +0.892 / 0       +0.073
11    GDS       final         +0.544 / 0       +0.077  0         0    1,592,792   `run 11 record`_
12    GDS       revision      +0.252 / 0       +0.052            0    1,595,902   `run 12 record`_
14    GDS       clock tree    +0.620 / 0       +0.100
14              final         +0.890 / 0       +0.075  0         0    1,605,863   `run 15 record`_
15    GDS       routed clock                           1         0
15              final         +0.890 / 0       +0.075  0         0    1,605,854   `run 15 record`_
16    routed    final         +0.571 / 0       -0.072            0                `run 16 record`_
17    GDS       routed clock                           0         0
17              final         +0.890 / 0       +0.075  0         0    1,605,856   `run 16 record`_
18    sign-off  base          +0.890 / 0       +0.076  0         0    1,605,856   `run 18 record`_
18    sign-off  revision      +0.872 / 0       +0.078  0         0                `run 18 record`_
19a   GDS       clock tree    +0.809 / 0       +0.100
19a             final         +0.864 / 0       +0.057  0         0                `run 19 record`_
19b   GDS       final         +0.948 / 0       +0.080  0         0                `run 19 record`_
19c   GDS       placement     +0.991 / 0       -0.290                 1,564,389
19c             clock tree    +0.809 / 0       +0.100                 1,596,283
19c             final         +0.952 / 0       +0.080  0         0    1,602,677   `run 19 record`_
20    sign-off  base          +0.952 / 0       +0.080  0         0    1,602,677   `run 20 record`_
20    sign-off  revision      +0.952 / 0       +0.075  0         0                `run 20 record`_
21    power     final                                                             `run 21 record`_
22a   tree      clock tree    -0.142 / -0.142  +0.100                             `run 22 record`_
22b   tree      clock tree    +0.106 / 0       +0.100                             `run 22 record`_
22c   GDS       placement     +0.140 / 0       -0.282
22c             clock tree    +0.074 / 0       +0.100
22c             final         +0.369 / 0       +0.045  0         0    1,618,916   `run 22 record`_
23    sign-off  base          +0.366 / 0       +0.045  0         0    1,618,916   `run 23 record`_
23    sign-off  revision      +0.363 / 0       +0.047  0         0                `run 23 record`_
25a   tree      placement     +0.881 / 0       -0.294                 1,565,618
25a             clock tree    +0.231 / 0       +0.100                             `run 25 record`_
25b   routed    clock tree    +0.780 / 0       +0.100
25b             final         +0.713 / 0       +0.063            0    1,595,842   `run 25 record`_
26a   routed    final         +0.971 / 0       +0.063            0                `run 26 record`_
26b   GDS       placement     +0.881 / 0       -0.294                 1,565,618
26b             clock tree    +0.780 / 0       +0.100                 1,588,118
26b             final         +0.971 / 0       +0.120  0         0    1,600,017   `run 26 record`_
27c   GDS       revision      +0.954 / 0       +0.116            0                `run 27 record`_
28    sign-off  base          +0.971 / 0       +0.120  0         0    1,600,017   `run 28 record`_
28    sign-off  revision      +0.954 / 0       +0.120  0         0                `run 28 record`_
30    routed    final         +0.971 / 0       +0.101            0                `run 30 record`_
31    GDS       final         +0.956 / 0       +0.100  0         0                `run 31 record`_
32a   GDS       final         +0.830 / 0       +0.110  0         0                `run 32 record`_
32b   GDS       final         +0.914 / 0       +0.120  0         0                `run 32 record`_
32c   GDS       final         +1.000 / 0       +0.116  0         0                `run 32 record`_
32d   GDS       final         +0.850 / 0       +0.097  0         0                `run 32 record`_
32e   GDS       final         +0.968 / 0       +0.087  0         0                `run 32 record`_
32f   GDS       final         +1.054 / 0       +0.099  0         0                `run 32 record`_
32g   GDS       placement     +0.923 / 0       -0.295                 1,569,337
32g             clock tree    +0.849 / 0       +0.100                 1,593,772
32g             final         +0.850 / 0       +0.101  0         0    1,603,524   `run 32 record`_
32g   GDS       revision      +0.855 / 0       +0.099            0                `run 32 record`_
33    GDS       revision      -2.302 / -21.78  +0.111            0                `run 33 record`_
33b   GDS       revision      +0.800 / 0       +0.099            0                `run 33 record`_
34    sign-off  base          +0.850 / 0       +0.101  0         0    1,603,524   `run 34 record`_
34    sign-off  revision      +0.855 / 0       +0.101  0         0                `run 34 record`_
34    sign-off  clip status   +0.801 / 0       +0.101  0         0                `run 34 record`_
35    proofs    function                                                          `run 35 record`_
36a   routed    clock tree    +0.860 / 0       +0.100                             `run 36 record`_
36b   GDS       final         +1.143 / 0       +0.100                             `run 36 record`_
36c   GDS       final         +0.927 / 0       +0.102                             `run 36 record`_
36d   GDS       final         +1.076 / 0       +0.101            599              `run 36 record`_
36e   GDS       final         +0.834 / 0       +0.072                             `run 36 record`_
36f   GDS       final         +0.982 / 0       +0.101                             `run 36 record`_
36g   GDS       final         +0.964 / 0       +0.101            594              `run 36 record`_
36h   GDS       final         +0.915 / 0       +0.100            0                `run 36 record`_
36i   GDS       final         +0.955 / 0       +0.100                             `run 36 record`_
36j   GDS       final         +0.996 / 0       +0.101                             `run 36 record`_
36j   GDS       revision      -2.230 / -4.53   +0.077                             `run 36 record`_
36k   GDS       final         +0.914 / 0       +0.101                             `run 36 record`_
36k   GDS       revision      +0.939 / 0       +0.097                             `run 36 record`_
36l   GDS       final         +1.054 / 0       +0.100                             `run 36 record`_
36m   GDS       placement     +0.991 / 0       -0.295                 1,578,816
36m             clock tree    +0.895 / 0       +0.100
36m             final         +1.063 / 0       +0.100            0    1,610,707   `run 36 record`_
36m   GDS       revision      +1.057 / 0       +0.097            0                `run 36 record`_
36m   GDS       clip status   +1.049 / 0       +0.098            0                `run 36 record`_
37    sign-off  base          +1.064 / 0       +0.100  0         0    1,610,707   `run 37 record`_
37    sign-off  revision      +1.057 / 0       +0.096  0         0                `run 37 record`_
37    sign-off  clip status   +1.050 / 0       +0.099  0         0                `run 37 record`_
38a   GDS       final         +0.941 / 0       +0.101            0                `run 38 record`_
38b   GDS       final         +1.068 / 0       +0.097            0                `run 38 record`_
38c   GDS       final         +0.987 / 0       +0.101            0                `run 38 record`_
38e   GDS       final         +1.017 / 0       +0.099            0                `run 38 record`_
38f   GDS       clip status   +1.055 / 0       +0.096            0                `run 38 record`_
39    GDS       final         +1.068 / 0       +0.097            0                `run 40 record`_
39    GDS       revision      +1.068 / 0       +0.096            0                `run 40 record`_
39    GDS       clip status   +1.061 / 0       +0.097            0                `run 40 record`_
40    sign-off  base          +1.068 / 0       +0.097  0         0    1,615,385   `run 40 record`_
40    sign-off  revision      +1.068 / 0       +0.096  0         0                `run 40 record`_
40    sign-off  clip status   +1.062 / 0       +0.094  0         0                `run 40 record`_
41    timing    base          -0.599 / -98.80  +0.097                             `run 41 record`_
42a   GDS       placement     -0.677 / -218.3  -0.289                             `run 42 record`_
42a             clock tree    -0.541 / -36.54  +0.100
42a             extracted     -0.385
42a             final         -0.126 / -0.350  +0.094                 1,644,894
42c2  GDS       clock tree    -0.743 / -23.42  +0.100                             `run 42 record`_
42c2            final         -0.010 / -0.061  +0.100                 1,619,318
42c1  GDS       placement     -0.676 / -208.9  -0.287                             `run 42 record`_
42c1            clock tree    -0.745 / -5.710  +0.100
42c1            extracted     +0.073
42c1            final         +0.073 / 0       +0.100                 1,619,928
42d   GDS       extracted     +0.097                                              `run 42 record`_
42d             final         +0.097 / 0       +0.100                 1,623,299
42e   GDS       extracted     +0.167                                              `run 42 record`_
42e             final         +0.168 / 0       +0.100                 1,622,094
42f1  GDS       placement     -0.675 / -209.0  -0.287                             `run 42 record`_
42f1            clock tree    -0.526 / -2.862  +0.100
42f1            extracted     +0.097
42f1            final         +0.097 / 0       +0.100                 1,625,928
42f4  GDS       extracted     -0.150                                              `run 42 record`_
42f4            final         -0.148 / -8.057  +0.100                 1,628,459
42f3  GDS       placement     -0.675 / -209.0  -0.287                             `run 42 record`_
42f3            clock tree    -0.491 / -2.698  +0.101
42f3            extracted     +0.163
42f3            final         +0.163 / 0       +0.101                 1,624,909
42f3            revision      +0.165 / 0       +0.098
42f3            clip status   +0.100 / 0       +0.084
43    sign-off  base          +0.163 / 0       +0.101            2                `run 43 record`_
43    sign-off  revision      +0.166 / 0       +0.101            2                `run 43 record`_
43    sign-off  clip status   +0.100 / 0       +0.085            1                `run 43 record`_
44    routed    final         +0.125 / 0       +0.100            1                `run 43 record`_
45a   GDS       final         +0.234 / 0       +0.101            2                `run 45 record`_
45b   GDS       final         +0.011 / 0       +0.100                             `run 45 record`_
45d   GDS       final         +0.236 / 0       +0.101                             `run 45 record`_
45e   GDS       final         +0.245 / 0       +0.100            2                `run 45 record`_
45h   GDS       final         +0.222 / 0       +0.101            1                `run 45 record`_
45j   GDS       final         +0.222 / 0       +0.101            0                `run 45 record`_
45j             revision      +0.155 / 0       +0.097            0
45j             clip status   -0.082 / -0.082  +0.101            0
45m   GDS       placement     -0.677 / -207.9  -0.294                             `run 45 record`_
45m             clock tree    -0.032 / -0.032  +0.100
45m             extracted     +0.248
45m             final         +0.248 / 0       +0.100            0    1,630,675
45m             revision      +0.245 / 0       +0.094            0
45m             clip status   +0.245 / 0       +0.099            0
46    sign-off  base          +0.248 / 0       +0.100            0                `run 46 record`_
46    sign-off  revision      +0.245 / 0       +0.100            0                `run 46 record`_
46    sign-off  clip status   +0.245 / 0       +0.099            0                `run 46 record`_
47k   GDS       clock tree    -0.056 / -0.056  +0.100                             `run 47 record`_
47k             extracted     +0.113
47k             final         +0.113 / 0       +0.100
47l   GDS       clock tree    -0.056 / -0.056  +0.100                             `run 47 record`_
47l             extracted     +0.206
47l             final         +0.206 / 0       +0.100            0    1,621,162
47l             revision      +0.205 / 0       +0.097            0
47l             clip status   +0.115 / 0       +0.095            0
48    sign-off  base          +0.206 / 0       +0.100            0                `run 48 record`_
48    sign-off  revision      +0.206 / 0       +0.100            0                `run 48 record`_
48    sign-off  clip status   +0.115 / 0       +0.099            0                `run 48 record`_
====  ========  ============  ===============  ======  ========  ===  ==========  ================

Run 13 ran only the function checks, on the RTL of run 09 with a stronger testbench (`run 13 record`_).
Run 21 ran no layout stage and measured the workload's power on the final base of run 19c (`run 21 record`_).
Run 24 ran only the testbench, on the RTL of release 1.2 and on copies with single survivors of its mutant draw (`run 24 record`_).
Run 29 ran no layout stage and wrote the hand-off timing models of run 26b again, one corner a session and all three in one, then compared the models with the sign-off again (`run 29 record`_).
Run 35 ran no layout stage, only the base's function checks and proofs of two control survivors of the mutant draw on the RTL (`run 35 record`_).
Runs 32a to 32f are sub-runs that were judged and set aside; run 32g is the base of release 1.4, and its revision row is the clip-handling revision laid out on it by the change script. Run 33 is the clip-status revision, a metal-only change on a clip-handling revision of an earlier sub-run (run 32c), and run 33b the same change, mapped again, on the clip-handling revision of run 32g.
Runs 36a to 36l are sub-runs that were judged and set aside; run 36m is the base of release 1.5, with the clip-handling revision laid out on it by the change script and the clip-status revision rewired on that in metal. The router's violations of runs 36a to 36c, 36e and 36f were not read, and those of runs 36d and 36g were found afterwards in their route reports. Run 36a stopped in the routed clock stage.
Runs 38a to 38e route the tree stage of run 36m again, with the spare flip-flops' outputs closed and then with setup repaired on the extracted routes in four ways (run 38d equals run 38b). Run 38f is the clip-status revision with the mapping's load check, on the clip-handling revision of run 36m; its figures are the sign-off's electrical and slack checks alone.
Run 41 timed the routed layouts of sign-off run 40 at 6.666 ns and ran no layout stage (`run 41 record`_). Runs 42a to 42f4 are the base laid out for 150 MHz, all but 42f3 judged and set aside; the revision rows of 42f3 are the clip-handling revision made by the change script and the clip-status revision rewired in metal on it (`run 42 record`_).
Run 43 is the clean-clone sign-off of release 2.0 at both grades; its rows give the 150 MHz figures, and its DRC column the sign-off's count. Run 44 is a layout of b3862ff from an empty build folder, on which only the sign-off's rtl check was run (`run 43 record`_).
Runs 45a to 45m are layouts of the base and both revisions after the register bridge's fix, each from synthesis; the rows give those that decided something, their DRC column the router's count after the minimum-area wires from 45j on, and 45m is the layout that sign-off run 46 rebuilt (`run 45 record`_). Run 46 is the clean-clone sign-off of release 2.1 at both grades; its rows give the 150 MHz figures and its DRC column the sign-off's count (`run 46 record`_). Runs 47k and 47l lay out the base and both revisions with the clock tree of release 2.2 on the placement of run 45m, which they share, and 47l is the layout that sign-off run 48 rebuilt (`run 47 record`_). Run 48 is the clean-clone sign-off of release 2.2 at both grades, with the 150 MHz figures in its rows (`run 48 record`_).
Run 39 is a clean-clone ``make signoff`` of release 1.6's flow whose sign-off failed the rebuilt check on the hand-off views of run 36m; its layouts equal those of run 40 (run 40 record).
Run 25b kept no overflow figure. Runs 26b and 27c were also timed by the sign-off's slack check alone, with the same setup figures and hold of +0.120 ns in both (run 26 and run 27 records).

.. _run 01 record: 01_first_layout.rst
.. _run 02 record: 02_outline.rst
.. _run 03 record: 03_sram_clock_lead.rst
.. _run 04 record: 04_modes_and_ports.rst
.. _run 06 record: 06_clock_targets.rst
.. _run 07 record: 07_first_signoff.rst
.. _run 08 record: 08_three_lanes.rst
.. _run 09 record: 09_signoff_three_lanes.rst
.. _run 10 record: 10_flow_correlation.rst
.. _run 11 record: 11_route_detours.rst
.. _run 12 record: 12_clip_eco.rst
.. _run 13 record: 13_mutant_survivors.rst
.. _run 15 record: 15_clock_closure.rst
.. _run 16 record: 16_test_enable_slew.rst
.. _run 18 record: 18_signoff_both_revisions.rst
.. _run 19 record: 19_clean_clock_tree.rst
.. _run 20 record: 20_signoff_release_1_1.rst
.. _run 21 record: 21_power_analysis.rst
.. _run 22 record: 22_clock_gating.rst
.. _run 23 record: 23_signoff_release_1_2.rst
.. _run 24 record: 24_read_word_test.rst
.. _run 25 record: 25_port_budgets_at_the_tree.rst
.. _run 26 record: 26_hold_repair_on_extraction.rst
.. _run 27 record: 27_clip_flags_by_their_leaves.rst
.. _run 28 record: 28_signoff_release_1_3.rst
.. _run 29 record: 29_timing_views_by_corner.rst
.. _run 30 record: 30_hold_repair_padding.rst
.. _run 31 record: 31_register_read_path.rst
.. _run 32 record: 32_spare_cells.rst
.. _run 34 record: 34_signoff_release_1_4.rst
.. _run 35 record: 35_control_survivors.rst
.. _run 36 record: 36_spare_grid.rst
.. _run 37 record: 37_signoff_release_1_5.rst
.. _run 38 record: 38_flop_outputs_and_load_check.rst
.. _run 40 record: 40_signoff_release_1_6.rst
.. _run 41 record: 41_timing_at_150mhz.rst
.. _run 42 record: 42_layouts_at_150mhz.rst
.. _run 43 record: 43_signoff_release_2_0.rst
.. _run 45 record: 45_register_bridge_reset.rst
.. _run 46 record: 46_signoff_release_2_1.rst
.. _run 47 record: 47_clock_power.rst
.. _run 48 record: 48_signoff_release_2_2.rst
.. _run 33 record: 33_clip_status_metal_change.rst

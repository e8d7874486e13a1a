Run 11: detailed routing on the global routes that were timed
=============================================================

This run routed the clock-tree database of run 08 again with a changed route
stage. Synthesis, floorplan, placement and the clock tree were taken over
unchanged. In runs 06 and 08 the setup slack fell by 0.2 to 0.3 ns between the
repairs of the route stage and the extracted layout, on paths through single
nets that were routed at several times their length.

Cause
-----

The detailed router did not make the detours. On every net of run 08 its
wires follow the global-route guides to within about 0.1 mm, and they are
shorter than the guides in total (2,327 mm routed against 3,154 mm of guides,
which count one gcell for each wire). The detours were in the guides. The
route stage timed and repaired the design on a first global route, and then,
after legalization, routed every net again from scratch. The router's log
shows that second route starting over, with 12,418 tracks of overflow on
9,263 gcell edges after its first pass, much as the first route had.

Each full global route of this placement leaves about 270 nets at more than
twice their half-perimeter, but a different set of nets each time. The
repairs had seen one set, and the router followed another. On the worst path
of run 08 (lane 2, ``chip_lane[11]`` to ``product_qi[22]``) the second route
stretched two nets that the first had kept short.

The detours come from the rows of reference banks. The banks block Metal1 to
Metal4, so a net that crosses a row has to pass through one of the 20 um
channels between the banks' backs, or go round an end of the row. The grid
generator puts a VDD and a VSS strap on TopMetal1 into each of these channels
to feed the short rails there (at x = 845.88 and 852.44 um between banks 0 and
1, for example), with a 4 um wide via stack down to Metal1 on every rail. The
stacks take about half of the channel's width on Metal2 and Metal4. A global
route of the same database with a congestion report after every pass shows
these channels full first. Their gcells have 10 to 14 vertical tracks, and
18 wires asked for 14 of them between banks 0 and 1 (x = 842.4 to 849.6 um,
y = 806.4 to 813.6 um) after the first pass. A gcell of the open channel west
of the banks has 20 to 22.

The nets that lose go round the west end of a row, over the capture column to
the west strip (x = 65 to 107 um), or round its east end (x = 1,613 to
1,680 um), mostly on Metal5.

Fix
---

The route stage now keeps the repaired global routes. It opens an incremental
global route before legalization and closes it after, so that only the nets
that legalization touches and those on the overflow left by the repairs are
routed again. Legalization moved no cell in this run, and the router's log
reports 184 tracks of overflow from the repairs, which it cleared by
rerouting the nets around them.

The detours remain, but on nets that the timing-driven global route chose and
the repairs saw. At global route every net of run 11 that was more than twice
its half-perimeter and more than 200 um over it had at least 0.52 ns of setup
slack.

Results
-------

The global-route figures come from the route stage's own commands, replayed
on the same database up to the last global route and timed on its
parasitics. The replay of run 08 gave the same overflow and wire length in its
log as the run. The table gives the global-route length of each net and the
length of its routed wires, in um. The two nets named in the record of run 06
are listed with the two nets of the worst path of run 08.

===============================  =====  ============  ============  ============  ============  ============
Net                              HPWL   Run 08        Run 08        Run 08        Run 11        Run 11
                                        repaired on   guides        routed        guides        routed
===============================  =====  ============  ============  ============  ============  ============
``u_correlator._02631_``         153    281           1,260         1,126         281           169
``u_correlator._02633_``         179    238           1,339         1,155         238           193
lane 2 ``chip_lane[0]``          557    2,182         850           791           2,182         2,024
lane 2 ``sample_lane[7]``        269    475           511           301           475           294
===============================  =====  ============  ============  ============  ============  ============

Setup slack in ns at the slow corner, from the flow's reports. In run 11 the
routes that were repaired and those that were routed are the same.

=====================================  ============  ==========  ========  =============  ========
End                                    Run 08        Run 08      Run 08    Run 11         Run 11
                                       repaired on   guides      routed    global route   routed
=====================================  ============  ==========  ========  =============  ========
lane 2 ``product_qi[22]``              +0.533        -0.158      +0.260    +0.533         +0.781
lane 2 ``product_qi[23]``              +0.588        -0.101      +0.313    +0.588         +0.834
lane 0 ``total_q[30]``                 +0.490        +0.476      +0.553    +0.490         +0.595
``u_solver.u_cordic.front_value[87]``  +0.522        +0.386      +0.491    +0.522         +0.544
worst end                              +0.490        -0.158      +0.260    +0.490         +0.544
=====================================  ============  ==========  ========  =============  ========

The 20 worst ends of run 11 after routing lie 0.005 to 0.119 ns above their
global-route slack, and none lost slack.

=============================================  ==================  ==================
Figure                                         Run 08              Run 11
=============================================  ==================  ==================
setup WNS / TNS, slow, flow                    +0.260 / 0 ns       +0.544 / 0 ns
hold WNS, fast, flow                           +0.074 ns           +0.077 ns
shift setup WNS, slow, flow                    +2.434 ns           +2.191 ns
sign-off slack, setup, func, slow              +0.383 ns (run 09)  +0.749 ns
sign-off slack, hold, fast                     +0.062 ns (run 09)  +0.065 ns
sign-off slack, setup, shift, slow             +2.171 ns (run 09)  +1.922 ns
global-route overflow                          0                   0
router violations                              0                   0
antenna violations                             0                   0
guides / routed wire                           3,154 / 2,327 mm    3,140 / 2,324 mm
nets over twice their HPWL and 200 um over it  203 (135 mm over)   216 (133 mm over)
clock insertion / skew, slow                   1.721 / 0.203 ns    1.744 / 0.208 ns
SRAM clock leads, slow                         0.587 to 0.826 ns   0.589 to 0.827 ns
design area                                    1,592,797 um2       1,592,792 um2
=============================================  ==================  ==================

The sign-off's slack check passed on this layout, 39 of 39 items::

  setup/func/slow_1p08V_125C 0.74924 ns (at least 0), u_solver.u_cordic.back_valid$_DFF_PN0_/Q to u_solver.u_cordic.front_value[53]$_DFF_P_/D
  hold/func/fast_1p32V_m40C 0.06507 ns (at least 0), u_solver.u_corr_mem.write_data_q[61]$_DFF_P_/Q to u_solver.u_corr_mem.u_sram/A_DIN[61]

A check-only pass of the router on the final database found no violation, the
antenna check and the wiring check found none, and the GDS and floorplan
checks passed.

Failed or not checked
---------------------

The detours are still there. Lane 2's ``chip_lane[0]`` is now routed over
2,024 um, and the number of detoured nets is about the same as in run 08.
A global route of the same database without the TopMetal1 straps in the
channels between the reference banks left 130 detoured nets instead of 276,
with 65 mm over their half-perimeters instead of 180 mm, and 3.4% less guide
length. Its setup WNS after the repairs was +0.412 ns against +0.490 ns, so
it gained no slack on this placement. That change was not made, because the
cells in those channels would then need another supply, and floorplan and
placement would have to be run again with an IR check.

Extraction gives some long nets far more capacitance than the global-route
estimate (0.176 against 0.126 pF on the output of ``u_regs._1021_``). Ends
with a few ns of slack lost up to 0.69 ns (``u_regs.access_rdata[3]``, +3.644
to +2.959 ns), and the sign-off's shift setup fell from +2.171 to +1.922 ns on
the ``held_addr`` to ``access_rdata`` paths of the register port.

The antenna repair after the router's last pass adds jumpers without another
routing pass. The check-only pass found them clean, but the kit's DRC deck was
not run. No whole sign-off was run, only its slack check. The SRAM clock leads
of reference banks 6 and 7 and of the correction memory are still outside
0.6 to 0.8 ns, as in run 08.

Run 43: sign-off of release 2.0 at 120 and 150 MHz
==================================================

Run 43 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
24d8b49, with the locked limits beside it and an empty HOME. It synthesized
the base at 6.666 ns, laid it out, wrote its hand-off views and ran the
project's layout checks and the routed spare report, signed off the base at
120 and 150 MHz side by side while the clip-handling revision was laid out
by the change script, signed that off at both grades while the clip-status
revision was rewired on it in metal alone, and signed that off at both
grades. Its base and clip-handling layouts equal those of layout run 42f3
byte for byte (final DEF), and so do the hand-off views that 24d8b49
carries.

The first attempt stopped when the disk filled during the revisions' runs,
and its results were thrown away. The second attempt is the one recorded
here::

  SIGNOFF FAIL homespun_cal (not signed off): 26 passed; failed: rtl, routing, drc; open: mutants
  SIGNOFF FAIL homespun_cal_150 (not signed off): 26 passed; failed: rtl, routing, drc; open: mutants
  SIGNOFF FAIL homespun_cal_eco (not signed off): 27 passed; failed: rtl, routing, antenna, drc
  SIGNOFF FAIL homespun_cal_eco_150 (not signed off): 27 passed; failed: rtl, routing, antenna, drc
  SIGNOFF FAIL homespun_cal_eco2 (not signed off): 27 passed; failed: rtl, routing, antenna, drc
  SIGNOFF FAIL homespun_cal_eco2_150 (not signed off): 27 passed; failed: rtl, routing, antenna, drc

No configuration is signed off. Every timing, power, IR, clock, electrical,
LVS and function check passed on all of them.

Failures
--------

``rtl``
  The skid buffer's two entries were written as an array, each entry from
  its own gated clock. The sign-off's reading of the RTL took the array as a
  memory with two write clocks and could not map it::

    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

  Commit b3862ff wrote the entries as two registers of their own. The same
  reading then maps the RTL, and ``signoff run --only rtl`` on a layout of
  b3862ff built from an empty build folder passed (run 44), with 442 of
  16,358 compare points resting on 20,000 random cycles. The new netlist
  moved the placement, and its spare report failed: a logic cell lay
  250.2 um from a spare ``nand2`` (reach 250 um) with 967 spare cells, and a
  planning margin of 2, 3 or 5 um gave 1,001 or 1,018 cells against the
  budget of 1,000. The change was taken out again (2554904), so the
  release keeps the RTL of this run and its failing rtl check.

``routing`` and ``drc``
  Two Metal2 patches on spare tie nets lie under the minimum area, the same
  two in all six configurations::

    rules/Min_Area/Metal2 | 2: spare_g22_tielo_0_net at 1538.400 625.800 um, spare_g42_tielo_0_net at 1626.720 451.920 um
    rule/M2.d | 2 of 'Min. Metal2 area (um2) = 0.144' at (1626.72, 451.92), (1538.40, 625.80)

  The detailed router reports them too. Routing the two nets again on the
  routed database, three times alone and then three times with the signal
  nets of every cell within 3 to 9 um of each patch, gave the same patches
  each time, and the reroute was taken out of the flow again (77e2d9d). The
  layout of run 44 left one such patch on another spare tie net.

``antenna`` (clip-handling revision)
  Four nets of the change break the Metal4 antenna rule after the change
  script's repair::

    net10143 on Metal4 at u_estimate.clip_g0842/A2 (ratio 272.10, at most 200.00),
    net10144 on Metal4 at u_estimate.clip_g0837/A2 (ratio 247.11, at most 200.00),
    u_capture.g_port[0].clipped[1] on Metal4 at u_capture.clip_g2019/B1 (ratio 206.38, at most 200.00) and 1 more

``mutants`` (base)
  25 of 30, with the survivors of release 1.6 under the draw's new numbers
  (13, 19, 20, 23 and 27; control 90 and 106), on the pending row that
  starts with ``tool:``.

The project's clock check failed on every revision on the register skew,
0.312 ns on the base and 0.334 ns on the clip-handling revision against
0.3 ns, between a spare flip-flop and the read-data registers of capture
bank 0, which the flow clocks one buffer later. The sign-off's own clock
check passed and reports 0.297 and 0.318 ns. Every other layout check passed,
the routed spare report too (1,000 spare cells, 48 flip-flops, 0 spares
under clock wires, 18 of 18 cluster flip-flops).

Shift mode at 150 MHz
---------------------

The configurations of the 150 MHz grade set the core period in both modes,
so the shift mode timed the crossing bounds at 6.666 ns instead of 8.333 ns,
and its setup at slow read +1.322 ns where the 120 MHz run of the same
layout read +2.989 ns. Scan shift runs at 25 MHz in both grades, and commit
7689a8c sets the period in the functional mode alone. The shift figures of
the 150 MHz grade below are those of run 43, with the tighter bounds.

Results
-------

================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                            Base 120     Base 150     Clip 120     Clip 150     Status 120   Status 150
================================  ===========  ===========  ===========  ===========  ===========  ===========
setup, func slow (ns)             +1.830       +0.163       +1.833       +0.166       +1.767       +0.09999  
setup, func typical / fast (ns)   +2.850 /     +1.183 /     +2.847 /     +1.180 /     +2.859 /     +1.192 / 
                                  +3.212       +1.545       +3.210       +1.543       +3.218       +1.551
setup, shift slow (ns)            +2.989       +1.322       +2.989       +1.322       +2.355       +0.688   
hold, fast (ns)                   +0.101       +0.101       +0.101       +0.101       +0.085       +0.085   
hold, slow (ns)                   +0.293       +0.293       +0.312       +0.312       +0.308       +0.308   
workload power, typical (mW)      15.741       18.354       15.862       18.505       15.914       18.566   
clock / sequential (mW)           4.891 /      5.896 /      4.920 /      5.931 /      4.957 /      5.977 /  
                                  7.701        9.029        7.792        9.143        7.798        9.149
logic / macro (mW)                2.420 /      2.695 /      2.422 /      2.697 /      2.431 /      2.707 /  
                                  0.728        0.733        0.728        0.733        0.728        0.733
IR drop (mV)                      1.047        1.307        1.049        1.310        1.057        1.320    
logic / placed cells              33,845 /     33,845 /     34,062 /     34,062 /     34,015 /     34,015 / 
                                  42,658       42,658       42,899       42,899       42,899       42,899
mutants caught (of 30)            25           25           26           26           26           26       
update cycles (outside corr.)     23,924       23,924       23,924       23,924       23,924       23,924   
                                  (1,396)      (1,396)      (1,396)      (1,396)      (1,396)      (1,396)
================================  ===========  ===========  ===========  ===========  ===========  ===========

The power at 150 MHz is that of the workload run of the testbench at
6.666 ns. The clip-handling revision added 241 cells and moved none.
The clip-status revision used 143 spares and rerouted 325 nets (265 with
changed pins, 60 giving way), added, moved and resized no cell, and kept the
7 frozen items of the clip-handling revision; its layout checks passed but
the clock check, and the load check's bad case stopped the mapping on the
read-data select as it must. Its routed comparison of the mapping's
estimates failed the bound of 1.5 times on 3 of the 70 nets over 0.3 ns::

  _0196_ slew 0.250/0.436 ns (x1.74), wire 350/710 um (x2.03)
  _0198_ slew 0.544/0.938 ns (x1.72), wire 850/1174 um (x1.38)
  clip_status_046 slew 0.655/1.101 ns (x1.68), wire 603/1137 um (x1.89)

Release 1.6's estimates read up to 2.8 times low (run 40). Its functional
setup at 150 MHz is +0.099992 ns, 8 fs under the bar of +0.1 ns, and its
shift setup at 120 MHz +2.355 ns, under the +2.5 ns of release 1.6's
target, on the register read path that the change's decode joins. The
equivalence checks of both revisions against their patched RTL ended
EQUIVALENT. The power reports by phase (``make release-checks``) were still
running when this record was written and are not used.

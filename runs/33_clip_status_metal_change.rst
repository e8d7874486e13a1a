Run 33: the clip-status revision in metal alone
================================================

Run 33 builds the clip-status revision on the routed clip-handling revision of
the base with spare cells (``make eco2-layout``), and proves and checks it
(``make eco2-equivalence``, ``eco2-signoff-checks`` and ``eco2-checks-bad``).
The start is the clip-handling revision's final database and DEF as rebuilt on
the base with 17 spare groups and the register file's cluster, copied into the
build folder. The whole sign-off was not run.

The change
----------

The change is described as a module on register outputs and pin nets of the
clip-handling layout (``flow/homespun_cal/clip_status_change.sv``, with the
nets it taps in ``clip_status_taps.txt``) and synthesized onto the kinds of
cell that the spare groups hold. The register file's own decode of address
zero and of a zero upper address are tapped by their truth table over the
held address (``u_regs._0087_`` and ``u_regs._0008_`` in this start, each the
only net with that function), which left a few gates of the 0x009 decode.

==========  =====  ===================================================================
cell        count  use
==========  =====  ===================================================================
dfrbpq_1    18     CLIP_WRITE, its pass copy, the 16 CLIP registers
mux2_1      33     16 load multiplexers and 2 for the control bits, 8 read terms of
                   bits 0 to 6 and CTRL[3], 7 AND gates of the read selects
a22oi_1     18     read terms of bits 7 to 15, an and-or and an inverter each
buf_4       3      the select's two fanout buffers and one of the load enable
other       15     3 nand2, 3 nor2, 3 inv, 2 a21oi, 2 and2, 1 or2 and a low tie
==========  =====  ===================================================================

The mapping (``scripts/spare_map.py``) put the 87 cells on spares and added 33
repeaters on long or spread nets, 119 spares in all. Nine spares whose output
lies under a clock wire were passed over (``spares_under_clock.rpt``), among
them one a22oi and one buf_4 of the cluster.

Spares used
-----------

Reach is the Manhattan distance from a spare to the farthest pin on its nets
(``spare_map.rpt``).

=======  =======  ======  ================  ==========
kind     where    count   reach (um)        median
=======  =======  ======  ================  ==========
a22oi    cluster  18      15 to 1,540       106
mux2     cluster  20      64 to 1,947       524
mux2     groups   13      481 to 2,070      1,270
dff      cluster  5       42 to 98          57
dff      groups   13      19 to 1,441       522
buf4     cluster  3       78 to 1,789       94
buf4     groups   13      311 to 2,070      842
and2     groups   8       122 to 1,588      776
or2      groups   9       142 to 1,583      597
delay    groups   6       102 to 1,071      833
inv      groups   3       12 to 1,761       538
nand2    groups   3       381 to 653        653
nor2     groups   3       351 to 691        541
a21oi    groups   2       324 to 527        527
=======  =======  ======  ================  ==========

Every cell between a register read data bit's old net and its data pin is a
spare of the cluster (``eco2-check-cluster``: 16 bits through 26 cells). The
cluster holds 20 mux2, and the read terms and selects took 15 of them, so 13
of the 18 load multiplexers came from groups. Each CLIP register takes the
free flip-flop nearest its multiplexer, 13 of them in groups.

Routing
-------

The router completes the changed nets in a session of its own, from a DEF in
which every other net is a special net with its wires as special wires
(``scripts/held_route.py``), and their wires are spliced back into the
revision's DEF. Spare outputs had never been reached, so the nets whose
wires on Metal1 and Metal2 cover a new spare output give way and are routed
again. Clock nets never give way, and their wires are held wider by the extra
spacing of their rule.

====================================================  ======
nets                                                  count
====================================================  ======
with changed pins, routed anew                        265
giving way at new spare outputs                       104
held, wires unchanged (``eco2-check-frozen``)         43,294
====================================================  ======

Antenna violations were cured by bridges alone (5 bridges on 10 nets), and
the route took no spare diode. The router's own rule check of the spliced
layout and the antenna check both report 0 violations.

The comparison with the start (``eco_changes.rpt``)::

  cells added 0
  cells removed 0
  cells moved 0
  cells resized 0
  fill cells 92409 in the start, 92409 in the revision
  nets rerouted 369: 265 with changed pins, 104 giving way at new pins
  nets outside the change with other wires 0, with other pins 0
  comparison PASS

Timing
------

The start's figures are the clip-handling revision's own reports, and the
revision's are those of run 33, on extracted routes at each corner.

=============================  ==========  ==========
figure (ns)                    start       run 33
=============================  ==========  ==========
setup, func slow               +0.987      -2.302
setup, shift slow              +2.408      +1.254
hold, fast (both modes)        +0.111      +0.111
TNS, func slow                 0           -21.775
=============================  ==========  ==========

The new paths alone (``eco2_new_paths.rpt``):

==========  ======  =======  ==========================================
scene       check   slack    end
==========  ======  =======  ==========================================
slow        setup   -2.302   a CLIP register's data (``spare_g03_dff_0``)
fast        hold    +0.233   ``u_regs.access_rdata[6]``
shift slow  setup   +1.254   ``u_regs.access_rdata[3]``
shift fast  hold    +0.234   ``u_regs.access_rdata[6]``
==========  ======  =======  ==========================================

The register read path, which sets the worst shift setup, keeps +1.25 ns. The
failing paths are the loads of the CLIP registers: the pass-end select leaves
the sequencer for load multiplexers spread over 13 groups, and the flags cross
the die from the capture writer. The limit report lists 16 slew and 11 load
violations, on those nets but two: the select's inverter and repeaters, the
outputs of 3 copy registers and of 4 flag registers (up to 0.50 pF against
0.30 pF), and two nets that gave way (``rebuffer3922`` and
``u_correlator.result_valid``, 0.33 and 0.32 pF). No hold padding was needed, and the spare delay cells served as repeaters.

The clock report of the revision equals the start's within 4 ps: insertion
1.961 ns against 1.957 ns, SRAM clock pins 1.254 against 1.251 ns, and register
skew 0.328 against 0.343 ns at the slow corner. The skew misses the 0.3 ns
target in both, so ``eco2-check-clock`` fails on the start already.

Proof and checks
----------------

``make eco2-equivalence`` proved the final netlist equal to the synthesis of
the patched RTL with ``scan_en`` held at 0::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
  replace, with registers free (not paired one to one), assuming inputs held at
  constants: scan_en=0

The layout checks (``signoff_checks.rpt``) passed 8 of 9: the clock tree
unchanged with no new sink, GDS, floorplan and chains, scan shift through all
16 chains, the four-state reset check, the SRAM pin registers, the frozen
comparison and the cluster check. The clock report failed on the skew above.
``make eco2-checks-bad`` shows the two new checks failing on doctored copies:
the frozen check on a cell moved by a site and a wire of an untouched net
shifted, the cluster check on a read term renamed as a group's spare.

What failed on the way
----------------------

- The router's incremental route moved 71 to 93 nets outside the change on a
  trial layout, clock leaves among them, so the changed nets are now routed
  with every other net held.
- On the trial layout, with every net held, 12 spare outputs had no access
  point (DRT-0073). Nets covering a new spare output now give way. On the first rebuilt start 7 clock
  leaves gave way and the insertion rose by 0.094 ns, so clock nets never give
  way and spares under them are passed over. Routed beside the held clock
  trunks at the least spacing, the change still added 27 fF to the root net and
  0.091 ns to the insertion, until the rule's spacing was held too.
- The route's antenna cure added a diode cell on the rebuilt start, which the
  frozen comparison refused. Bridges alone cure them now, with a spare diode
  where bridges do not suffice.
- The first proof found every read data bit different. The old data holds the
  register in cycles without an access, where its clock gate is shut, so the
  read selects now take ``access_req`` too.
- A twelve-bit compare built for area took eight gate levels in as many groups,
  and the read path missed by 5.1 ns. The register file's own decode, tapped by
  function, cut it to a few gates, and the selects became cluster mux2 used as
  AND gates. A first search for those nets read Liberty's ``!`` with Python's
  precedence and a constant 1 as one state, and matched 978 nets.
- An a22oi alone cannot be a read term. The old data must enter in its true
  form, and the a22oi inverts, so a term takes a pair, and the cluster's 20
  a22oi serve 9 bits.
- Reset nets of the register file were all at the fanout limit. The CLIP
  registers take reset nets from the whole core reset tree.

Open
----

- Setup of the CLIP registers' load paths (-2.302 ns) and the slew and load
  limits on the flag, select and copy nets. The cluster lacks mux2 for the load
  multiplexers, and the capture writer has two spare groups for 16 flag nets
  of 1.3 to 1.8 mm. More mux2 in the cluster or groups along the flags' way
  would serve; a trial with inverting repeater pairs near the capture writer
  made the select paths worse and was dropped.
- The base's spare report places the cluster at (1392.6, 419.2) um, while its
  cells lie within 33 um of the read data registers, about 280 um further south.
- The clock skew of the start (0.343 ns at slow) misses its target.
- The hand-off views and the whole sign-off of the revision were not run.

Run 33b: the pass-end select and the CLIP registers
---------------------------------------------------

On the final start, run 33's mapping missed setup by 1.175 ns at the slow
corner on the CLIP load select. The select left the sequencer through an or2
and a nor2, which drove 0.165 pF into a delay cell used as a repeater (1.83 ns)
and an inverter with 8 loads (0.52 pF against 0.30 pF, 2.74 ns), because the
16 load multiplexers lay in 13 groups across the die. The gates after the
pulse registers were pulled toward the centre of those multiplexers, not kept
by their inputs.

The mapping now keeps every gate fed only by tapped registers or by such gates
beside them, so the select's or2, nor2, inverter and buffer stay by the
sequencer. The CLIP registers and their load multiplexers are mapped before
the other gates, onto the free mux2 nearest the register file's cluster and
the flip-flop nearest each, and the two control bits' multiplexers take their
spares just before them. A delay cell is no longer a repeater.

================================  ==========  ==========
figure (slow and fast corners)    run 33      run 33b
================================  ==========  ==========
setup, func slow (ns)             -1.175      +0.800
setup TNS, func slow (ns)         -10.291     0
setup, shift slow (ns)            +2.119      +1.483
hold, fast (both modes, ns)       +0.099      +0.099
new paths, setup slow (ns)        -1.175      +1.483
new paths, hold fast (ns)         +0.245      +0.245
slew violations                   19          15
load violations                   6           6
nets rerouted                     360         365
  with changed pins               251         254
  giving way                      109         111
spares used                       110         110
================================  ==========  ==========

Spares used in run 33b: 33 mux2, 18 a22oi, 18 dff, 14 buf4, 9 and2, 7 or2,
3 each of inv, nand2 and nor2, 2 a21oi, and no delay cell (run 33: 13 buf4,
6 or2 and 2 delay cells). Cells added, moved and resized are 0 in both. The
worst func setup path is now the core reset's recovery into
``u_estimate.slot_lane[1]`` (+0.855 ns in the start), which the CLIP
registers' reset pins load a little. The worst new path is
``ctrl_clip_write`` at +1.483 ns.

Every violation left is on the flag nets. The flag registers drive their
nets to a repeater 500 to 800 um away (up to 0.43 pF against 0.30 pF, slew
2.74 ns against 2.51 ns), because the capture writer has two spare groups and
each holds one buf4. Two variants were timed and dropped:

- A first repeater within 350 um of each flag register, drive-1 gates
  (xor2, mux2, and2, or2) where no buf4 was free, took 123 spares. It left 11
  violations, but the drive-1 repeaters near the capture writer then broke the
  slew limit themselves (3.58 ns) and func setup fell to +0.686 ns.
- A buf4 within 350 um only, run 33b's mapping otherwise, left 22 violations
  and +0.768 ns.

The final netlist of run 33b is proved equal to the synthesis of the patched
RTL (``Verdict: EQUIVALENT (exit 0)``, ``scan_en`` held at 0), and the layout
checks pass 9 of 9. The cluster check had failed on run 33's layout of this
start as well, because a tie cell there carries a read data register's name
up to its suffix. It now counts the flip-flop alone, and its doctored case
still fails, as does the frozen check's.

Still open in run 33b:

- Slew and load on six flag nets (``u_capture.g_port*.clipped*``) and on the
  loads they share. A buf4 next to each flag register is needed, and the
  capture writer's groups hold two.
- Func setup meets the +0.8 ns target without margin, on a path of the base.
- The sign-off's slack and electrical checks were not run on run 33b, so the
  figures above are the layout stage's own.

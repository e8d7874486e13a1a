Run 38: spare flip-flop outputs and the mapping's load check
=============================================================

Release 1.5 left two items of the metal-only change open (sign-off run 37).
On the routed base the register file's cluster held 17 of the 18 free
spare flip-flops it needs, and the clip-status revision broke the slew
limit on the read-data select of the register file's new registers. Run 38
takes each in turn on layouts of release 1.5. The RTL, synthesis, placement
and clock tree are those of layout run 36m, and every layout step ran on
six threads.

Clock wire over a cluster flip-flop
-----------------------------------

In run 36m a Metal2 wire of the leaf net ``clknet_leaf_3_u_regs__0003_``
ran from y = 432.6 um to 455.7 um along the boundary between
``spare_regs_dff_16`` and ``spare_regs_dff_17`` and jogged onto the output
of ``spare_regs_dff_16`` to reach a register above the cluster. The
cluster's flip-flops abut in rows, so their outputs, at the right edge of
each cell, line up in columns that a wire between sinks above and below the
cluster can take. While the base is routed, Metal2 was closed over the open
outputs of the spare gates only, because a spare flip-flop's output drives
the next register of its scan chain and needs its own access.

From run 38a Metal2 is also closed over every spare flip-flop's output,
except a band from 0.69 to 1.83 um in the cell's height (mirrored in
flipped rows). The band holds the one access on the Metal1 track at 1.26 um
through the output's foot, with Metal2 spacing on both sides, so the scan
chain's own via fills it and no other wire fits there. Run 36m had taken
that access on 22 of the 48 flip-flops. The closures go with the others
before the final database is written.

Run 38a routed the tree stage of run 36m again with the new closures. The
chains found their access on all 48 flip-flops, the route left the same one
Metal2 minimum-area violation on a spare tie net as run 36m, which the
routed clock stage cleared, and the routed spare report passed::

  routed: 0 spares with the output under a clock wire taken out
  dff         18     18
  spare report PASS: 0 failures

Setup on the extracted routes
-----------------------------

The new closures changed the global routes, and functional setup at slow
fell from +1.063 ns (run 36m) to +0.941 ns, under the target of +1.0 ns.
The worst path ran into ``u_correlator.g_lane[2].u_lane.total_q[28]`` from
``term_q[0]``, whose net from the lane channel to the adder above the top
row of reference banks took 775.8 um round the west end of bank 0, where run
36m took 308.4 um over the gap between banks 0 and 1. The register's output
carried 131 fF and took 0.686 ns. Such detours round a row of banks are
described in the implementation plan (Routing);
the global router takes them on nets with slack, and at global route this
path read about 0.7 ns worse than extracted, as every path does.

The routed clock stage now repairs setup on the extracted routes to a
margin of 1.1 ns, 0.1 ns over the target, before its hold repair, and routes
the changed nets again. The built clock tree is kept out of the repair.

.. list-table::
   :header-rows: 1

   * - run
     - setup repair on the extracted routes
     - cells added, resized
     - setup func slow (ns)
     - hold fast (ns)
   * - 38a
     - none
     - 0
     - +0.941
     - +0.101
   * - 38b
     - margin 1.1 ns, every step
     - 784 buffers, 1,169 resized
     - +1.068
     - +0.097
   * - 38c
     - margin 1.1 ns, steps of a few cells (with and without cell moves)
     - 22 resized
     - +0.987
     - +0.101
   * - 38d
     - margin 1.1 ns, sizing and buffering only, or a tenth of the ends
     - as 38b
     - +1.068
     - +0.097
   * - 38e
     - margin 1.03 ns, every step
     - 717 buffers, 10 resized
     - +1.017
     - +0.099

Steps of a few cells stopped at +0.979 ns in the repair, since sizing does
not cure a detoured net. The buffering step rebuffers several hundred nets
on the short cones whatever the margin or the share of ends, and it is
kept. The typical power of runs 38a, 38b and 38e, each with the same uniform
input activity, agreed within 0.1%, because the buffers take the load of
long wires off their drivers. With the margin of 1.1 ns the repair reached
+1.107 ns, and +1.068 ns remained once the 713 nets that it unwired were
routed again. Hold repair then took 44 cells. The routed spare
report still passed, every SRAM clock lead stayed within 0.6 to 0.8 ns and
the latest register within 2.0 ns, and the final limit report had no
violator.

The load check of the clip-status mapping
-----------------------------------------

The read-data select of release 1.5 came from a drive-1 ``nor2`` of the
grid group by the register port's decode, at (1287, 125) um, and drove the
load multiplexers in the register file's cluster about 400 um away. The
mapping repeated a net only by its span, so the net was never judged by its
load, and the three attempts of release 1.5 changed only that span. The
mapping now estimates every net that the change creates or extends against
the slow Liberty: its input pins, a wire of the pins' box times the start's
own detour for that pin count (or, on an existing net, its routed length
and a stub to each new pin), and the driver's transition table at an input
slew of 0.5 ns, with the wire's own delay added. The wire figures come from
the start's extraction at run time, 0.1621 fF and 1.624 ohm per um over
5,349 nets of at least 100 um. Every estimate must stay within 0.65 of the
driver's capacitance limit and of the slew limit of 2.507 ns, because a
rerouted net runs round the held wires. A net over either gets a spare
``buf_4`` beside its driver, or by its farther loads where the driver is
already a buffer, and is estimated again. A net that cannot be made to fit
stops the mapping. The cluster's spares stay kept for the read data.

Run 38f mapped the change with the check on the clip-handling revision of
run 36m and took it through the metal-only flow. The check added 24
``buf_4``. The select itself went from 0.99 ns and 75.4 fF at the ``nor2``
to a ``buf_4`` of the same group beside it::

  clip_status_005: 0.99 ns, 75.4 fF from _057_ spare_g11_nor2_0/Y; spare_g11_buf4_1 beside the driver (repeater_33), now 0.18 ns, 5.5 fF

The sign-off's electrical and slack checks on the result:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 36m)
     - run 38f
   * - slew pins over the limit, slow
     - 2 (2.60 and 2.61 ns)
     - 0
   * - capacitance and fanout pins over the limit
     - 0
     - 0
   * - setup func slow (ns)
     - +1.050
     - +1.055
   * - hold (ns)
     - +0.099
     - +0.096
   * - spares used (of them ``buf_4``)
     - 119 (36)
     - 143 (60)
   * - cells added, moved or resized
     - 0
     - 0

The estimates were compared with the routed slews of 195 nets, timed in
OpenROAD on the sign-off's own layout, parasitics and constraints of the
revision. The median ratio of routed to estimated slew was 0.92 and the
largest 3.46, and the worst routed slew of those nets was 1.58 ns. The
select's long branch routed 960.7 um against an estimate of 435.6 um and
reached 0.432 ns at ``spare_regs_mux2_10/A1``. ``make eco2-map-bad`` maps
the change by span alone with the check still run, and passes only when the
check stops on the select::

  clip_status_005     _057_ spare_g11_nor2_0/Y     0.99 ns    75.4 fF  over slew
  FAIL  load check: 24 nets over their limits with the load repair off: clip_status_005, ...

Open after run 38
-----------------

- New nets between the decode in the south strip and the register file's
  cluster route at 2.2 to 3.3 times their estimate, so a drive-1 net there
  estimated just under the margin could still come close to the limit. The
  margin covers the cases of run 38f.
- The margin buffers the 16 clip-flag nets, which met every limit in
  release 1.5 without a repeater.
- The estimate puts every pin at the far end of the wire and assumes one
  input slew rather than carrying it from the net before.
- The routed-slew table takes the Liberty list from the sign-off's own
  timing script, and fails if that script changes.
- Run 38f ran no equivalence check and no full sign-off. Sign-off run 39
  rebuilds all three revisions with these changes.

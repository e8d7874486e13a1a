Run 45: the register bridge's core reset, and the layouts that followed
=======================================================================

The register front end cleared its acknowledge synchronizer asynchronously
from the core reset, through a reset synchronizer of its own in
``clk_reg``. A core reset asserted in the setup window of the ``clk_reg``
edge at which ``request`` and ``ack_sync`` were both high reached
``request``, ``reg_ack`` and ``reg_rdata`` over wires of their own, and the
three could resolve that edge differently (design review, Y1). Zero-delay
simulation never showed it, since the clear reached all three at once.

Test before the fix
-------------------

The bridge's unit testbench got a sequence that asserts the core reset
0.2 ns before that edge, and a monitor that makes each of the three loads
take the old or the new level of any change of ``ack_sync`` that falls less
than 0.3 ns before a ``clk_reg`` edge, through all eight combinations. On
the bridge of release 2.0 it splits 16 edges and fails with 17 errors::

  read of addr 002 returned a9b5c2b1, which the core never read for it
  acknowledge for addr 005 before the core performed it
  split 3: acknowledged after the reset, but performed only before it

Fix
---

The acknowledge synchronizer is reset by ``rst_reg_n`` alone (d66909b).
The core reset is stretched by the same reset synchronizer and brought
into ``clk_reg`` by a two-flop synchronizer, so the front end sees it at
the third ``clk_reg`` edge after ``rst_core_n`` falls, and every load sees
it at that one edge. An acknowledge taken at that edge or the two before
may belong to an access that the core performed before the reset: such a
write is sent to the core again and its second acknowledge absorbed
(817b316 left reads out, since a read has already returned its word and a
CORRECTION read sent again would wait for the fill). After its reset the
core starts no access until the front end's view of the reset has risen and
fallen. A review of the plan's paragraph found six more cases (Y2 to Y7),
each answered in the plan, the interface or the RTL. On the new bridge no
change of ``ack_sync`` falls in a setup window, and the unit testbench and
the locked testbench (12 of 12 runs) pass; on the bridge of release 2.0 the
final testbench gives 15 errors.

An access raised just after a core reset waits for a write that is sent
again. In a short simulation of the bridge, an access raised in the first
``clk_reg`` cycle after ``rst_core_n`` rose took 13 of the testbench's
cycles with such a write pending, one fewer for each cycle later, and 6
(the normal figure) from the seventh cycle on; the interface exempts the
first 8 cycles from its bound of 8.

The mutants check drew one new mutant in the bridge, its acknowledge record
without reset. With the skid entries as an array the check could try no
survivor for equivalence (``$mem_v2``), and the clip-handling revision fell
to 25 of 30. The skid entries went back to two registers (2008b46, as in
b3862ff), the check then proves that mutant equivalent, and the
clip-handling revision passes (26 of 30 caught, one equivalent); the base
keeps 25 of 30 on its ``tool:`` row.

Layouts
-------

Each sub-run is a development build from synthesis, pinned to 6 threads,
of the base and then of both revisions. The figures are the flow's, at the
slow corner at 6.666 ns and the fast corner.

=====  ===================================  =================================================================
run    inputs                               result
=====  ===================================  =================================================================
45a    d66909b                              setup +0.234 ns, hold +0.101 ns, leads inside; spare report
                                            failed its budgets (51 groups, 1,013 cells); 2 Metal2
                                            minimum-area patches on spare tie nets
45b    86ef45a, groups on a lattice         50 groups, 995 cells, placed report passing; estimate
                                            memory lead 0.914 ns, setup +0.011 ns; set aside
45c    400cef4, groups at logic points      50 groups, 996 cells, 48 flip-flops; setup +0.236 ns;
       and the pair merge                   clock check failed by 2 to 3 ps (insertion 2.003 ns,
                                            reference bank 2 lead 1.153 ns) with no pass left
45d    45c and 4d889ea, four passes         latest register 1.967 ns, skew 0.243 ns, every lead
                                            inside; clock check passed
45e    2008b46 (skid registers)             setup +0.245 ns; skew 0.317 ns; the clip-handling
                                            change script stopped on a top-level net name
45f    817b316                              the routed clock stage raised lane 1's result gate onto
                                            its lane gate's output: latest register 2.648 ns,
                                            358 registers over 2.0 ns, hold repair 132 cells;
                                            the change script stopped before a locked spare
45g    40ab465, bc1377e                     latest register 2.014 ns on 72 registers behind a gate
                                            that was its buffer's only load
45h    56d56b6                              latest 1.994 ns, skew 0.219 ns, leads 0.975 to 1.139 ns,
                                            setup +0.222 ns, hold +0.101 ns, hold repair 24 cells;
                                            one minimum-area patch, and a lead tap net routed again
                                            over the Metal4 antenna ratio (506 against 200)
45i    607d093, fd17e3b                     base router check and antenna check clean; the
                                            clip-handling change routed the patched tie net again
                                            and broke the antenna rule on net10146; the clip-status
                                            change routed capture bank 3's enable net again into
                                            the macro's obstruction (a short and two spacings)
45j    c41807a                              all three layouts with 0 router violations and 0
                                            antenna violations; clip handling setup +0.155 ns,
                                            hold +0.097 ns; clip status setup -0.082 ns
45k    pass_start with a reach of 60 um     clip status setup -0.066 ns on the same path
45l    b7126ad, repair buffers pulled       the placed spare report of the base (CI's) had failed on
       toward the worst kind's spare        a slew buffer 250.7 to 254.7 um from five kinds; pulled
                                            9.7 um, it passed, and the route stage's own buffer then
                                            failed the routed report (mux2 at 254.0 um)
45m    c4d70ce, to the nearest place that   placed and routed spare reports pass (996 cells, 50
       every kind reaches                   groups, 48 flip-flops); setup +0.248 ns, hold +0.100 ns,
                                            insertion 1.990 ns, skew 0.230 ns, leads 1.004 to
                                            1.143 ns; clip handling +0.245 / +0.094 ns, clip status
                                            +0.245 / +0.099 ns; 0 router and antenna violations on
                                            all three; the layouts that run 46 rebuilt
=====  ===================================  =================================================================

The fixes, in the order the sub-runs called for them: the spare planner
merges pairs of added groups that one group can replace (50 groups instead
of 51); the routed clock stage runs up to four passes, raises no gate onto a
clock gate's output, lets a gate that is its buffer's only load take the
buffer's place, and puts in antenna diodes after each of its reroutes; a
wire on the net closes each minimum-area violation of the router after the
last routing of all three layouts (flow/min_area.tcl); the clip-handling
change script names copies of top-level nets, passes over a locked spare in
the scan chain and puts in antenna diodes; the clip-status routing holds
every net on an SRAM pin; repair buffers move into the spares' reach.

In 45j the clip-status revision's worst path ran from
``u_sequencer.pass_start``, whose output the mapping had wired straight to
new loads 1,338 um away (1.014 ns from the flip-flop's clock to its
output), into ``u_solver.read_branch[6]`` (-0.082 ns). The tap list now
gives ``pass_start`` a reach of 60 um, like the other registers that start
paths with little slack, so its far loads go behind a spare repeater next
to it (45k). That gained 16 ps: the output net is the clip-handling
revision's, which already runs 1,338 um to the capture writer's flags, and
the clip-handling revision keeps +0.155 ns on the same path. The metal-only
change routes that net again for its one new load and leaves 1.001 ns from
clock to output. On the layouts of 45m the path keeps +0.245 ns, the
whole revision's worst.

A planning margin of 5 um instead of 1 um left the slew buffer of 45l
beyond reach too (255.5 um), since no logic stood in that channel when the
plan was made. The detailed placement and route stages therefore move each
buffer or inverter that lies beyond a spare kind's reach, before they
legalize, to the nearest place in free rows within 40 um where every kind
lies 5 um inside its reach (45m).

Not run here: the sign-off itself, which run 46 made on a clean clone.

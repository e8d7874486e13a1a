Run 47: the clock tree's power and the SRAM leads
=================================================

Release 2.1 (sign-off run 46) missed the 120 MHz workload power of release
2.0 on all three revisions, by 0.084, 0.096 and 0.048 mW, and its clip-status
revision had one SRAM lead 2 ps over the window. Run 47 finds the cause,
changes the clock tree, and lays out the base and both revisions again. Its
last layout, 47l, is the one that sign-off run 48 rebuilds.

Cause
-----

The layout of release 2.0 was built again from commit 24d8b49 and its tree
set beside that of run 45m, on the same flow settings. The free-running
part of ``clk_core`` holds 65 ``sg13g2_buf_16`` on the placement of release
2.1 and 53 on that of release 2.0: the builder laid out seven more cells
along trunk segments and four more branch cells. Each ``sg13g2_buf_16`` on the
free clock takes about 30 uW at 120 MHz in sign-off run 46, more than half
of it its own internal power, so twelve more are of the order of the 0.2 mW
by which the clock group rose (5.086 against 4.891 mW in the sign-off). The
leaves differ as well (56 ``sg13g2_buf_4`` against 26). Across the whole tree
the 220 ``sg13g2_buf_16`` took 2.82 of the clock group's 5.09 mW, and 123 of
them drive nothing but ``sg13g2_buf_2`` leaf cells.
The sequential and logic groups of the two releases lie within 0.03 mW.

The clip-status lead moved because the metal-only change routed its nets
beside clock wires at the least spacing. Between the clip-handling and
clip-status layouts of run 46, 208 clock nets gained capacitance, 423 fF in
all and up to 24.5 fF on one leaf, which also cost the revision 0.04 mW of
clock power. The held DEF gave the trunk's non-default rule only to the nets
that carry it, and the leaves have none.

Trials
------

The clock tree stage was run alone on the placement of run 45m, which the
flow rebuilds unchanged, and each tree was timed on placement parasitics and
priced at the typical corner with the workload activity of sign-off run 46
(every sink pin's activity, passed up the tree to the cells that drive it).
These are estimates from a timing session outside the flow. They read the
clock group about 0.9 mW above the sign-off, and put release 2.1's tree 0.20
mW above release 2.0's, as the sign-off does.

======  ==========================================  ========  =======  ==========  =========  ==========
trial   tree                                        buf_16    buf_8    latest reg  clock est  setup est
======  ==========================================  ========  =======  ==========  =========  ==========
47a     release 2.1 (buf_16 trunk, six sinks)       220       71       1.972 ns    5.924 mW   -0.032 ns
47b     trunk of buf_8 and buf_16                   29        261      2.075 ns    5.066 mW   -0.124 ns
47c     47a, 500 um between tree cells              246       72       2.227 ns    6.518 mW   -0.093 ns
47d     47a, leaves of seven sinks                  200       73       1.933 ns    5.788 mW   -0.075 ns
47e     47a, leaf slew 0.2 ns                       201       73       2.235 ns    5.717 mW   -0.051 ns
47f     47b and 47d                                 27        252      1.847 ns    4.938 mW   -0.056 ns
47g     47f, root of buf_16                         90        190      1.848 ns    5.104 mW   -0.078 ns
47h     47f, 300 um between tree cells              25        392      2.617 ns    6.373 mW   -0.128 ns
47j     47f on release 2.0's placement              30        283      2.065 ns    5.527 mW
======  ==========================================  ========  =======  ==========  =========  ==========

Cell counts include the lead cells, and the setup estimate is at 6.666 ns
after the tree stage's hold repair. A non-default rule on every level gave
the tree of 47f unchanged, and 47f came out the same on three and six threads.
On release 2.0's placement the tree of 47a gave 1.951 ns and 5.729 mW, so
47f's gain there is 0.2 mW at 0.11 ns more insertion (47j). The mix of cells
follows the placement, and the decisive figures are those of the layouts
below and of the sign-off.

Layouts
-------

47k took the tree of 47f, held every SRAM lead 0.02 ns inside the window in
the routed clock stage, and held the clip-status routing off the clock
leaves (below). The faster tree moved the registers earlier than the SRAM
clock pins could follow. The estimate memory and capture banks 0 and 1,
farthest from the clock root, took their lead taps from the root's own net
and still came out short on the extracted routes, and four passes of the
routed clock stage could not trim them in::

  pass 4   latest register 1.845
  leads outside 0.97 to 1.13 ns: 3, registers over 2.0 ns: 0
  lead u_estimate.u_mem.u_sram 0.872: sg13g2_buf_8 sg13g2_buf_1 to sg13g2_buf_8 sg13g2_buf_1, 0.872 on the old wires

The estimate memory's read then set the worst setup at 150 MHz, +0.113 ns
(``u_estimate.u_mem.read_data[6]``).

47l hangs the tree of ``clk_core``'s registers one ``sg13g2_buf_8`` below the
clock's root, so that the root's own net lies one cell ahead of every
register. A ``sg13g2_buf_16`` there moved the registers by 0.045 ns only, and
the ``sg13g2_buf_8`` moves them by 0.088 ns. The tree stage then left four
leads outside on placement estimates, the route stage's trim brought them
in, and the routed clock stage needed two passes::

  pass 2   latest register 1.931
  leads outside 0.97 to 1.13 ns: 0, registers over 2.0 ns: 0
  extracted setup before repair: 0.206 ns (margin 0.200 ns)
  hold repair: 10 cells added, resized or moved, 8 nets unwired

The clip-status routing now holds each clock net without a rule as wide as
the trunk's rule on Metal3 to Metal5, so the router keeps that spacing from
the leaves. Tried first on the clip-handling layout of run 46, the change
added 88 fF to 152 clock nets (at most 11.5 fF, on a lead net that has the
rule already) against 423 fF to 208, and its leads stayed within 1.004 to
1.145 ns against 1.004 to 1.152 ns.

Figures of the layout checks' clock reports at the slow corner, and the
flow's own timing at 6.666 ns:

==========================  ==============  ==============  ==============  ==============
figure                      45m base        47l base        47l clip        47l clip
                                                            handling        status
==========================  ==============  ==============  ==============  ==============
insertion, clk_core         1.990 ns        1.931 ns        1.943 ns        1.944 ns
register skew               0.230 ns        0.210 ns        0.217 ns        0.216 ns
SRAM leads                  1.004-1.143 ns  1.033-1.118 ns  1.033-1.118 ns  1.042-1.121 ns
setup at 6.666 ns           +0.248 ns       +0.206 ns       +0.205 ns       +0.115 ns
hold, fast                  +0.100 ns       +0.100 ns       +0.097 ns       +0.095 ns
tree cells (builder)        1,239           1,190
design area                 1,630,675 um2   1,621,162 um2
clock group, estimate       6.118 mW        5.069 mW
==========================  ==============  ==============  ==============  ==============

The clip-handling change added 233 cells and moved none. The clip-status
change rerouted 323 nets (273 with changed pins, 50 giving way) and added,
moved or resized no cell.

The clip-status revision's setup at 150 MHz fell from +0.245 to +0.115 ns, on
``u_sequencer.pass_start`` to ``u_solver.read_branch[6]``. The register's
``sg13g2_sdfrbpq_1`` drives a 1.3 mm net, whose clock-to-output is 0.979 ns in
the clip-handling revision, and the change's tap on it adds 0.136 ns. The
new tree clocks that register 0.21 ns after the capturing one, where the
tree of run 45m left the path 0.271 ns. The bar of +0.10 ns holds, and no
cell can be added in a metal-only change.

What was not run in run 47: the sign-off, which run 48 does on the layouts
of 47l. The trial estimates are not sign-off figures.

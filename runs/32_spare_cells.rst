Run 32: spare cells in the base
===============================

Run 32 puts the plan's spare cells into the base (implementation plan, Spare
cells) and rebuilds it from synthesis, with the two fixes of runs 30 and 31
and the ``wgt_ready`` buffer tree. Synthesis is unchanged, so the logic
cells stay at 33,340. The spares were judged at placement and at the clock
tree before each route, and each sub-run below changed one thing for a
cause that the one before showed. All ran on six threads.

Spares and their placement
--------------------------

334 spare cells in 17 groups and a cluster for the register file, with 109
tie cells (``reports/spares.rpt``)::

  sg13g2_sdfrbpq_1   52    sg13g2_a22oi_1     37    sg13g2_buf_4          21
  sg13g2_mux2_1      37    sg13g2_antennanp   34    sg13g2_dlygate4sd3_1  17
  nand2, nor2, and2, or2, inv, xor2, a21oi, o21ai   17 each
  spare cells 334, tie cells 109

Run 32a put them in before the scan chains were stitched and held them
fixed through the second placement. Two faults showed in the first
sign-off checks, on run 32b. The grid check found 910 supply pins on no net, because cells made
after the power grid's global connection are not joined to it, and every
netlist check stopped in synthesis on a tie net named like its tie cell.
Both were mended by a global connection after the insertion and nets of
their own names. The spare cluster then pushed the ``access_rdata``
registers it was meant to serve out of their place, since it stood where
they had been: 14 of its 18 flip-flops lay over 50 um from them.

From run 32c the spares go in after the second placement and repair, where
the logic no longer moves. Each spare flip-flop joins the chain of the
nearest core register right after it, and the chain report is traced again
from the scan inputs, through any repeater (buffer and inverter pairs of
repair had stopped a first trace short). Group rows fill from the middle
outward, flip-flops first, and the cluster's rows take three quarters of the
span of the ``access_rdata`` registers. The spare report then passed on
every later run::

  spare report PASS: every unit has every type within 100 um, and the cluster its minimum within 50 um

Clock tree
----------

The 52 spare flip-flops are sinks of free-clock leaves (4,469 clock sinks
of ``clk_core`` with the gates and macros, from 4,417). In run 32a the tree
of release 1.3's settings grew a level under the root, a ``sg13g2_buf_8``
driving eight trunk cells at 0.26 ns of slew, and the routed clock stage
found 409 registers over the 2.0 ns insertion target (latest 2.124 ns) and
two SRAM leads outside their window. The tree builder was then tried on
one placement with each setting below; latency and skew are its own
figures at the clock tree stage, before the lead cells and routing, which
add about 0.15 ns to the latest register.

====  ====================  ==========  =================  =====  ========
try   trunk cells           skew bound  latency (ns)       skew   buf_16
====  ====================  ==========  =================  =====  ========
H     buf_8, buf_16         0.20        1.735 to 1.967     0.232  36
I     buf_8, buf_16         0.15        1.631 to 1.829     0.198  24
J     buf_8, buf_16         0.12        1.605 to 1.750     0.145  29
K     buf_8, buf_16         0.10        1.607 to 1.754     0.147  25
G     buf_16                0.15        1.609 to 1.843     0.234  204
====  ====================  ==========  =================  =====  ========

Runs 32b and 32c had taken a trunk of ``sg13g2_buf_16`` alone with a bound
of 0.15 ns, which met the insertion target (1.962 and 1.954 ns). On run 32c
the sign-off's checks of structure, equivalence, placement, grid, routing,
antennas, timing, clocks, power and IR drop all passed, but the power check
gave 15.70 mW, 0.69 mW of it in the trunk (198 ``buf_16`` at 2.59 mW
against 29 ``buf_16`` and 228 ``buf_8`` at 2.30 mW in release 1.3).
Setting J, the old trunk balanced to 0.12 ns, gave the earliest latest
branch with the fewest strong cells, and the flow keeps it.

Run 32d, with J and the fixes of runs 30 and 31, left one SRAM lead outside
its window. Reference bank 6 came out at 0.806 ns, and the routed clock
stage resized both its strong cell (``buf_8`` to ``buf_16``) and its trim
cell. Routing the strong cell's nets again put its 958 um wire from the
trunk on a 1,240 um detour, and the lead fell to 0.438 ns, then to 0.547
ns after a second trim. Two further sub-runs on other placements showed
the same fault from another side. In run 32e, with the ``access_rdata``
region a pin channel higher, two leads ended outside. In run 32f, with the
cluster's rows above those registers, the estimate memory's strong cell
hangs from the root net, and its resize routed that net again, which took
every register below it 0.16 ns later (latest register 1.894 before, 2.051
ns after). Both were set back.

Run 32g changes the routed clock stage: only the trim cell at the macro is
resized, and the strong cell and the tree net that it hangs from keep their
routes. On the route stage's database of run 32d it brought both leads
outside the window inside in one pass::

  lead u_correlator.g_bank\[6\].u_ref.u_sram 0.806: sg13g2_buf_8 sg13g2_buf_1 to sg13g2_buf_8 sg13g2_buf_4, 0.774 on the old wires
  lead u_estimate.u_mem.u_sram 0.986: sg13g2_buf_8 sg13g2_buf_2 to sg13g2_buf_8 sg13g2_dlygate4sd2_1, 0.794 on the old wires
  leads outside 0.6 to 0.8 ns: 0, registers over 2.0 ns: 0
  hold repair: 21 cells added, resized or moved, 17 nets unwired

Results
-------

The flow's own figures at the slow (setup) and fast (hold) corners:

====  =======================================  =======  ==========  =======  ===========
run   change                                   setup    shift       hold     latest reg
====  =======================================  =======  ==========  =======  ===========
26b   release 1.3                              +0.971   +1.382      +0.120   1.899
32a   spares before the chains                 +0.830   +1.578      +0.110   2.124
32b   trunk of buf_16, bound 0.15 ns           +0.914   +2.077      +0.120   1.962
32c   spares after placement                   +1.000   +2.408      +0.116   1.954
32d   runs 30 and 31, setting J                +0.850   +3.184      +0.097   1.849
32e   ``access_rdata`` a pin channel higher    +0.968   +1.828      +0.087   1.855
32f   cluster rows above ``access_rdata``      +1.054   +3.307      +0.099   2.042
32g   32d, trim cell alone at the macros       +0.850   +3.184      +0.101   1.849
====  =======================================  =======  ==========  =======  ===========

Runs 32a to 32c had release 1.3's hold repair on extracted routes, which
changed 750 to 996 cells; from run 32d, with the fix of run 30, it changes
21 to 67. Run 32b was run again with the supplies and net names mended
(+0.903, +2.065 and +0.135 ns).

Power
-----

The sign-off's power check, workload at the typical corner, on run 32d (run
32g differs from it only in two trim cells and 21 hold cells):

=============================  ======================  ====================  =========
group                          release 1.3, run 26b    run 32d               change
=============================  ======================  ====================  =========
total                          14.60 mW                15.33 mW              +0.73
spare flip-flops               none                    0.27 mW (52)          +0.27
clock tree cells               3.83 mW                 4.30 mW               +0.47
hold cells                     0.035 mW (1,345)        0.018 mW (827)        -0.02
=============================  ======================  ====================  =========

The same flow without spares (settings with no spare site, on the
floorplan of run 32e) gave 14.89 mW, and its tree 3.96 mW of ``buf_2`` to
``buf_16``. Its tree missed the insertion target (86 registers over 2.0
ns), so it is a measure of power and not a layout. Against it the spares
cost 0.44 mW (0.27 in their flip-flops and 0.17 in the tree around them),
and against release 1.3 the base rose by 0.73 mW. The tree's share varies
by about 0.15 mW from one placement to the next (runs 32d and 32e in the
table of buffer types), so the spares' cost is known to about that.

Not checked here
----------------

The sign-off's DRC and LVS, the revisions and the function checks ran in
the release's sign-off (run 34 record), not on the sub-runs. Runs 32a to
32f were not routed to the end of the flow where the table leaves a figure
out.

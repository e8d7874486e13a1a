Run 42: layouts for 150 MHz
===========================

Run 42 builds the base for a core period of 6.666 ns, from synthesis to the
final database, in the steps that run 41 called for. Every sub-run is a full
``make finish`` on six threads from a clean build folder, timed by the flow
at the slow corner for setup and at the fast corner for hold, with the
clock tree propagated from the tree stage on. The SRAM leads are the flow's
own figures on the extracted routes of the routed clock stage, against the
window of 0.95 to 1.15 ns.

Sub-runs
--------

===  =======================================================================
Run  Change against the run before
===  =======================================================================
42a  RTL of release 1.6, synthesis at 6.666 ns, lead window 0.95 to 1.15 ns
42b  a repeater at the clock pin of a macro more than 300 um from its strong
     cell (RTL of release 1.6)
42c  RTL of release 2.0 (renormalizer behind clock gates, lanes' own
     accumulate controls and result stage, four-stage CORDIC) and synthesis
     aimed at 0.90 of the period; 42c1 with the repeater, 42c2 without
42d  42c1, with the estimate memory's read-data registers clocked one
     ``buf_2`` later
42e  42d, with the read-data registers of capture banks 0 and 1 delayed too
42f  42e, with the spare cells brought back to the plan's budget (below);
     42f1 as such, 42f2 with four passes of the routed clock stage's lead
     trim, 42f3 with a clock trunk of ``buf_16`` alone, 42f4 with a
     ``buf_16`` at the root alone
===  =======================================================================

Results
-------

====  ===========  ===========  ========  ======  =============  ============  ============  =======================
Run   Setup, tree  Setup final  Hold      Leads   Extracted      Setup repair  Hold repair   Worst end, final
                                          out     before repair  (cells)       (cells)
====  ===========  ===========  ========  ======  =============  ============  ============  =======================
42a   -0.541       -0.126       +0.094    0       -0.385         1,916         28            lane product
42b   -0.541       (stopped)              10      -0.704         45            101           lane product
42c2  -0.743       -0.010       +0.100    2       -0.010         0             39            estimate memory read
42c1  -0.745       +0.073       +0.100    1       +0.073         0             13            estimate memory read
42d   -0.745       +0.097       +0.100    2       +0.097         0             32            capture bank 0 read
42e   -0.745       +0.168       +0.100    3       +0.167         0             87            lanes
42f1  -0.526       +0.097       +0.100    2       +0.097         0             272           capture bank read
42f2  -0.526       +0.043       +0.095    1       -0.006         1             281
42f4  -0.475       -0.148       +0.100    4       -0.150         0             163
42f3  -0.491       +0.163       +0.101    0       +0.163         0             17            lanes
====  ===========  ===========  ========  ======  =============  ============  ============  =======================

Placement gave -0.676 ns and -208.9 ns of TNS in every run with the RTL of
release 2.0, on ideal clocks and before any SRAM lead.

The tree-stage figure of the runs with the RTL of release 2.0 is the reset
recovery of spare flip-flops and capture registers before the tree stage's
repair, which the later stages meet. Run 42b's finish stage was stopped by
the time-out of the make call that ran it, after the routed clock stage.

Release 1.6 at 6.666 ns (42a)
-----------------------------

Synthesis at 6.666 ns alone met every group of run 41 but the lanes'
products. Their worst path at the extracted routes ran through two drive-1
gates on long wires (``remap13086`` with 83 fF and 1.08 ns of slew,
``remap13463`` with 86 fF), and the setup repair there took 1,916 cells to
bring it to -0.126 ns. Every lead came inside the window, but the estimate
memory's strong cell stood by the root at the south edge and drove 850 um to
its clock pin, whose slew of 0.74 ns made the read 0.5 ns slower than at
0.2 ns::

  0.740    0.000    0.699 ^ u_estimate.u_mem.u_sram/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
  6.992    7.691 ^ u_estimate.u_mem.u_sram/A_DOUT[45]

Run 42b put a ``buf_8`` at the clock pin of every macro more than 300 um from
its strong cell. On the same RTL the tree came out 0.3 ns later
(512 registers over 2.0 ns) and ten leads outside the window, so the RTL
changes of release 2.0 were taken next, before the repeater was judged.

RTL of release 2.0 (42c)
------------------------

With the renormalizer, lanes and CORDIC of release 2.0 and synthesis aimed
at 0.90 of the period, every logic path met with room at the final stage
(42c1: solver +0.773 ns, lanes +0.370 ns, renormalizer +0.310 ns), the
extracted routes needed no setup repair, and only the SRAM reads were left.
Without the repeater (42c2) the estimate memory's clock pin saw 0.662 ns of
slew and its read failed by 0.010 ns; with it (42c1) the slew was 0.082 ns
and the read kept +0.073 ns at a lead of 0.959 ns, the lowest of the 15
macros. No tree net reaches further: the strong cell already hangs from the
root buffer's output.

Read-data registers clocked later (42d, 42e)
--------------------------------------------

The read-data registers of the estimate memory take their clock from a
``buf_2`` of their own on each of their leaves, one buffer later than the
other registers there (64 registers on 16 leaves in 42d). The estimate
memory's read rose to +0.119 ns, and capture banks 0 and 1, which lie as far
from the root, became the worst ends (+0.097 ns, leads 0.928 and 0.914 ns).
In 42e their read-data registers are delayed too (128 registers on 34
leaves), and the worst end rose to +0.168 ns in the lanes, with the capture
banks at +0.236 ns and the estimate memory at +0.171 ns.

Leads outside the window
------------------------

The routed clock stage resizes the cells of each macro outside the window,
twice. In 42e reference bank 3 stood at 1.049 ns after routing, and in the
pass that resized the cells of banks 2 and 7 and of the nominal-weight memory
it fell to 0.861 ns, which its own resizing in the next pass left at
0.836 ns. The reads of the reference banks keep over +0.3 ns, so these
misses are of the window alone.

Spare cells
-----------

The placement of release 2.0 took 1,008 spare cells and 50 flip-flops,
over the plan's budget of 1,000 cells, and the spare report failed its budget
in a continuous integration run of f95df8b. Two clusters of four ``buf_4``
more than release 1.6 had been added for the buffer reach, one in the
southwest corner by the scan inputs, and two groups had taken a flip-flop
for the flip-flop reach. The insertion now counts the buffers and
flip-flops that the hot spots' clusters and the register file's cluster hold
whatever else lies near (1,006 cells), stands the capture port 1 cluster
60 um below its writer, inside the 100 um its own buffers keep, so that it
serves that corner (1,002), lets a flip-flop added early that later ones made
needless go again (1,001), and takes a flip-flop's reach from those clusters
too. The placement then holds 1,000 spare cells in 50 groups with 48
flip-flops, and the spare report passes. A buffer cluster of only as many
``buf_4`` as its place lacks changed nothing here.

Clock tree of the new placement
-------------------------------

With the new spares the tree came out 0.2 ns later (42f1: latest register
2.113 ns, 1,889 registers over 2.0 ns, none behind a clock gate that the
routed clock stage could raise), and the extracted hold repair took 272
cells. More passes of the lead trim did not help (42f2). A trunk of
``buf_16`` alone (42f3) gave 1.964 ns, every lead inside the window and 17
cells of hold repair; a ``buf_16`` at the root alone (42f4) gave 1.886 ns
but four leads outside and a miss of 0.148 ns. Run 42f3 is the layout of
release 2.0, and its hand-off views and pictures were committed in 24d8b49.
Sign-off of the 150 MHz base on it (``--only slack,power,electrical,clocks``)
passed all four, with +0.163 ns of setup, +0.101 ns of hold and 18.35 mW.

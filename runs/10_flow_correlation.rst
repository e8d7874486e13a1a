Run 10: flow timing that tracks the sign-off, and SRAM clock leads trimmed on global routes
===========================================================================================

This run made the flow's final timing read as the sign-off's does, and moved
the aim of the SRAM clock lead from placement estimates to the global routes.
Run 10a rebuilt the clock tree, the routes and the extraction on the placement
of run 08. Run 10b then ran the whole flow from synthesis with the same
scripts.

Derates
-------

The 5% derates of the constraints act in every stage. The run 06 record read
pin arrivals, which are the worst over every scene of the session. The shift
mode keeps its own derate, so lowering the functional one left the property
unchanged. On the clock tree database of run 08 with placement estimates, at
``u_core_reset.stage2`` Q::

  late derate                  1.05      1.0 in func   1.0 in both modes
  arrival, slow scene (ns)     2.028875  1.932262      1.932262
  arrival property (ns)        2.037464  2.037464      1.940442
  worst setup slack, slow (ns) -1.044    -0.753

On the final layout of run 08 the clock port delay on the worst path read
0.0867 ns late and 0.0762 ns early, and 0.0826 and 0.0802 ns with both derates
set to 1, and the slack rose from +0.260 to +0.647 ns. The lead step of the
clock tree stage had scaled its arrivals by 1.05 once more, and read them on
the falling edge of the 40 ns shift clock, which comes last at every clock
pin. It now reads rising edges and applies no derate of its own. The derate
lines of the parasitics script repeated the constraints' and were removed.

Cause of the gap
----------------

The flow and the sign-off timed different Liberty and different parasitics.
The flow read the kit's cell Liberty (revision 0.1.4), whose pin capacitances
are ranges that the late side takes at their upper end, while the sign-off
reads the platform's revision 0.1.3. The flow's extraction had one set of
values for every corner, where the sign-off scales its nominal extraction by
1.12 at slow and 0.88 at fast (capacitance only, through the SPEF unit). The
layout tool's own extractor also read 0.07 fF more on every pin than the
sign-off's OpenRCX, 0.1 to 0.4 fF on most nets. Timed in the flow's session on
the final layout of run 08 (functional mode, ns):

=====================  ======================================  ==========  =========
Cell Liberty           Parasitics                              Setup slow  Hold fast
=====================  ======================================  ==========  =========
kit 0.1.4              layout tool's extraction, one set        +0.260      +0.074
kit 0.1.4              sign-off's SPEF of each corner           +0.118      +0.049
platform 0.1.3         layout tool's extraction, scaled         +0.286      +0.068
platform 0.1.3         OpenROAD extraction, scaled              +0.382      +0.063
sign-off, run 09                                                +0.383      +0.062
=====================  ======================================  ==========  =========

Fix
---

The flow reads the platform's cell Liberty, and the SRAM views of the kit as
before. Placement and global-route estimates scale the layer capacitance by
corner. The final stage writes the DEF, has OpenROAD extract it with the kit's
pattern rules (14 s, the same SPEF as the sign-off's apart from its date), and
reads a copy of it for each corner with the sign-off's scaling. The
constraints are then read again, so that the port budgets count from clock
arrivals on extracted wires, and the parasitics once more. The clock report
of ``make check-clock`` reads the same Liberty and the corner's scaled SPEF.

SRAM clock lead
---------------

The route stage now trims the leads after its first global route, before any
repair. Every macro whose lead on the global-route parasitics lies more than
0.06 ns from the aim gets new lead cells: its own tap net is tried with the
strong cell and each trim cell, then the nets above for a lead that is too
short or those below for one that is too long, each on fresh global routes.
A second pass takes the macros that later taps pushed out. On the tree of run
08, global-route parasitics gave leads 1.06 to 1.22 times (1.14 on average)
the extracted ones, since they read the clock nets 10 to 35% heavier, so the
aim is 0.80 ns on the global routes. In run 10a the trim made 10 changes and
left every lead between 0.749 and 0.825 ns there.

SRAM clock leads at the slow corner with derates (ns). Run 08 is given as its
clock check read it then and as the check reads it now:

===================================  ======  ======  ======  ======
Macro                                Run 08  Run 08  10a     10b
                                     then    now
===================================  ======  ======  ======  ======
``u_capture.u_bank0.u_sram``         0.786   0.812   0.656   0.747
``u_capture.u_bank1.u_sram``         0.760   0.783   0.670   0.731
``u_capture.u_bank2.u_sram``         0.710   0.728   0.724   0.633
``u_capture.u_bank3.u_sram``         0.731   0.746   0.738   0.724
``g_bank[0].u_ref.u_sram``           0.695   0.725   0.751   0.686
``g_bank[1].u_ref.u_sram``           0.710   0.739   0.700   0.703
``g_bank[2].u_ref.u_sram``           0.700   0.723   0.726   0.654
``g_bank[3].u_ref.u_sram``           0.650   0.674   0.716   0.649
``g_bank[4].u_ref.u_sram``           0.664   0.684   0.696   0.694
``g_bank[5].u_ref.u_sram``           0.685   0.709   0.718   0.634
``g_bank[6].u_ref.u_sram``           0.826   0.862   0.687   0.657
``g_bank[7].u_ref.u_sram``           0.591   0.611   0.754   0.698
``u_estimate.u_mem.u_sram``          0.740   0.756   0.704   0.803
``u_renorm.u_nominal_mem.u_sram``    0.691   0.703   0.721   0.728
``u_solver.u_corr_mem.u_sram``       0.587   0.600   0.708   0.714
Outside 0.6 to 0.8 ns                3       2       0       1
===================================  ======  ======  ======  ======

Results
-------

==============================  ============  ============  ============
Figure                          Run 08        Run 10a       Run 10b
==============================  ============  ============  ============
flow setup, slow, func          +0.260        +0.807        +0.891
sign-off setup, slow, func      +0.383        +0.808        +0.892
flow hold, fast                 +0.074        +0.035        +0.073
sign-off hold, fast             +0.062        +0.078        +0.073
flow setup, slow, shift         +2.434        +2.139        +2.162
sign-off setup, slow, shift     +2.171        +2.139        +2.165
clock insertion, slow           1.721         1.892         2.027
register skew, slow             0.203         0.243         0.212
worst SRAM pin hold, fast       +0.074        +0.088        +0.073
worst SRAM pin hold, slow                     +0.297        +0.252
router violations               0             0             0
==============================  ============  ============  ============

The sign-off figures come from ``signoff run ... --only slack`` on each DEF,
which passed 39 of 39 items both times::

  run 10a  figures: period_ns=8.333 setup_slack_ns=0.80797 hold_slack_ns=0.077654
  run 10b  figures: period_ns=8.333 setup_slack_ns=0.89197 hold_slack_ns=0.072681

Run 10b, whose final stage reads the constraints again, is within 1 ps of the
sign-off in setup at slow and hold at fast, and within 3 ps in shift setup.

Run 10a's final stage did not yet read the constraints again. Its worst hold
path at fast is the output port ``wgt_data[30]``, whose budget counts from the
mean clock arrival. With the constraints read again, as the flow now does, the
same layout reads +0.807 ns setup and +0.048 ns hold at the fast corner, 30 ps
under the sign-off's. The rest is the port budget itself, which the flow
takes in one session over every corner and the sign-off in one session for
each; on run 10b the worst hold path is not a port, and the two agree.

Failed or not checked
---------------------

Run 10b, the whole flow from synthesis, misses two clock targets of the
implementation plan: the insertion delay at the slow corner is 2.027 ns (at
most 2.0) and the estimate memory leads by 0.803 ns. Its lead on the global
routes was 0.793 ns, where the others came out 1.12 to 1.21 times their
extracted lead; why this macro did not was not established, nor how much of
the insertion the taps of 14 trims added. The SRAM lead row
stays in the sign-off's pending list with the figures of run 10b.

Run 10a was judged by a copy of the clock report that reads its DEF and the
sign-off's SPEF, which equals the flow's, and its shift-mode scenes were not
timed apart. Its database was overwritten by run 10b. The aim of 0.80 ns and
its ratio of 1.14 were derived on the tree of run 08 alone. Setup slack at the
SRAM pin groups was judged only through the sign-off's slack, which passed at
every corner in run 10a.

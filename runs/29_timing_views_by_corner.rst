Run 29: timing views by corner
==============================

The hand-off timing models of each revision are written by the layout tool
from the routed database, one Liberty file for each of the slow, typical and
fast corners. With several corners read in one session, the fast model is
held to take the slow corner's clock-to-output times, which would hide hold
misses at the chip's top. Run 29 checks whether the committed models of
release 1.3 carry that fault, and repeats the comparison of the models with
the sign-off's port slacks (``make handoff-signoff-compare``). No layout
stage was run. The inputs are the layouts of runs 26b and 27c and their
hand-off parasitics and model SDC.

Sessions of the views
---------------------

Every model has been written in a session that read only its own corner
since the hand-off rules were added. Only the reference pins of the port
budgets are found in one session with all three corners, because one SDC
serves every corner.

The fast model of the base was written again in a session of its own, as
``make handoff`` writes it. It equals the committed one byte for byte below
its generated first line. All three models were then written from one
session that read the three corners, each with its own corner named. The
slow model equals the committed one. The fast and typical models differ
from the committed ones in the minimum period of the two clock pins alone,
which they take from the slow corner. The files differ in those four values
alone, so every clock-to-output arc, setup and hold check and clock tree path
is equal. Without a corner named, the layout tool refuses to write a model
from a session with several corners.

Arcs of the base at the first index of each table (smallest slew and load),
in ns:

==============================  ==========  ===========  ==========  ==========
arc                             fast, own   fast, three  typical     slow
                                session     corners      (own)       (own)
==============================  ==========  ===========  ==========  ==========
``wgt_valid`` rise from clock   1.03847     1.03847      1.51558     2.35830
``wgt_data[0]`` rise            0.97236     0.97236      1.41719     2.19560
``reg_rdata[0]`` rise           0.50847     0.50847      0.76987     1.24809
``wgt_ready`` hold, rise        0.38253     0.38253      0.51285     0.71918
``wgt_ready`` setup, rise       0.25549     0.25549      0.48246     0.86742
``cap0_tdata[0]`` hold, rise    0.40047     0.40047      0.59511     0.90785
``clk_core`` minimum period     3.11874     7.36246      4.65633     7.36246
``clk_reg`` minimum period      1.77467     2.99757      2.22094     2.99757
==============================  ==========  ===========  ==========  ==========

The typical model of the three-corner session gives 7.36246 and 2.99757 ns
as well. A minimum period taken from the slow corner is pessimistic and
hides no hold miss, and the chip's 8.333 ns meets it either way. The
committed models do not carry it.

The reference pin session was also checked against one session for each
corner. The mean clock arrivals at the registers, from which the port
budgets count, are the same in both:

=============  ======  =======  =====
clock          slow    typical  fast
=============  ======  =======  =====
``clk_core``   1.676   1.076    0.730
``clk_reg``    0.683   0.427    0.288
=============  ======  =======  =====

A session of one corner picks a register nearest the mean at that corner
alone (``u_correlator.g_lane[1].u_lane.product_ii[21]`` at fast), where the
three-corner session picks the one nearest at all three
(``u_correlator.g_lane[1].u_lane.term_i[15]``). That is the purpose of the
shared session, so the flow is left as it was. The comments at the model
rule now name the minimum period as the hazard.

Comparison with the sign-off
----------------------------

The sign-off's timing of the base was made again with its slack check alone
on the layout of run 26b (39 of 39 items, setup +0.9706 ns, hold +0.1201
ns, the figures of run 28). The revision was compared with the timing
folder of its whole sign-off on the layout of run 27c. The hold of
``wgt_ready`` still fails at the slow and typical corners of both revisions,
by the same figures as in run 28::

  FAIL slow hold wgt_ready: model -0.7755, sign-off -0.6869 at the clock port
  FAIL slow hold wgt_ready: block -0.7482, sign-off -0.6869 at the clock port
  FAIL typical hold wgt_ready: model -0.5679, sign-off -0.4954 at the clock port
  FAIL typical hold wgt_ready: block -0.5503, sign-off -0.4954 at the clock port
  2336 passed, 4 failed

========================  ==============  ==============  ==============
``wgt_ready`` hold,       slow            typical         fast
check less sign-off (ps)
========================  ==============  ==============  ==============
flat block, base          -61             -55             -23
model, base               -89             -72             -36
flat block, revision      -61             -55             -22
model, revision           -89             -72             -36
========================  ==============  ==============  ==============

The revision passed 2,340 of 2,344 items. The miss does not come from the
sessions. The sign-off lists the worst hold path of each endpoint, and its
slow corner gives ``u_renorm.wgt_data[27]`` a path from the skid buffer::

  slack  min  hold  0  0.684549  u_renorm.wgt_data[27]$_DFFE_PP_/D  u_renorm.skid_data[1][27]$_DFFE_PP_/Q
  slack  min  hold  0  0.907605  u_renorm.wgt_valid$_DFFE_PN0P_/D    wgt_ready

Its worst path from ``wgt_ready`` is therefore the one into
``u_renorm.wgt_valid`` (0.9076 ns at the reference pin, -0.687 ns at the
clock port), while the check's worst ends at ``u_renorm.wgt_data[27]``. The
models read 13 to 27 ps under the flat block at this port, which is the
model's pessimism on ``wgt_ready`` given in the integration notes (Timing
models).

Not checked
-----------

The model check itself (model and flat block in OpenSTA) was not run again,
because the models that it reads are unchanged. The models of the revision
were not written again from a three-corner session. The shift mode has no
timing model and was not compared.

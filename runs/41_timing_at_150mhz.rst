Run 41: release 1.6 timed at 150 MHz
====================================

Run 41 times the routed layouts of release 1.6 at a core period of
6.666 ns, as they stand. It reads the databases, parasitics and Liberty
lists of sign-off run 40 for each revision (``flow/grade_timing.tcl``, one
OpenROAD session a corner, with ``CORE_PERIOD=6.666`` for the functional
constraints) and groups every failing setup end by unit and by cause
(``scripts/timing_groups.py``). Logic is the delay of logic cells on the
path, wire the delay of nets and buffers. The flow's own timer gives the
same worst slack at 8.333 ns as the sign-off did (+1.068 ns), so the
figures below are the sign-off's less 1.667 ns.

Results
-------

=============  ==========  ========  ============  ==========  =========
Revision       Setup slow  TNS slow  Ends failing  Setup fast  Hold fast
=============  ==========  ========  ============  ==========  =========
base           -0.599      -98.80    583           met         +0.097
clip handling  -0.599      -99.42    585           met         +0.096
clip status    -0.605      -100.36   585           met         +0.094
=============  ==========  ========  ============  ==========  =========

Hold does not depend on the period and equals run 40. At the fast corner no
end fails setup. Reset recovery into the estimate memory's lane slots, the
closest recovery check, keeps +0.278 ns at 6.666 ns, so no reset path
needs a change.

Failing ends of the base at slow, by unit and cause:

================  ===========  ====  ======  ======  ==============================================================  ==========
Unit              Cause        Ends  WNS     TNS     Worst path                                                      Logic/wire
================  ===========  ====  ======  ======  ==============================================================  ==========
u_renorm          logic depth  52    -0.599  -14.00  ``scale[4]`` to ``scaled_q_low[30]``                            6.36/0.24
u_solver          logic depth  125   -0.567  -39.13  ``u_cordic.back_fold[1]`` to ``u_cordic.front_value[85]``       6.10/0.53
u_renorm          port budget  112   -0.344  -20.95  ``wgt_ready`` to ``skid_data[1][1]``                            1.59/2.17
correlator lanes  logic depth  50    -0.335  -5.33   ``first_pipe[7]`` to ``g_lane[0].u_lane.total_q[30]``           6.13/0.18
u_estimate        SRAM read    64    -0.158  -8.99   ``u_mem.u_sram`` to ``u_mem.read_data[9]``                      6.78/0.00
u_capture         SRAM read    112   -0.093  -6.79   ``u_bank2.u_sram`` to ``u_bank2.read_data[7]``                  6.74/0.00
u_renorm          SRAM read    32    -0.082  -2.30   ``u_nominal_mem.u_sram`` to ``u_nominal_mem.read_data[27]``     6.80/0.00
reference banks   SRAM read    36    -0.061  -1.32   ``g_bank[7].u_ref.u_sram`` to ``g_bank[7].u_ref.read_data[1]``  6.66/0.00
================  ===========  ====  ======  ======  ==============================================================  ==========

No group fails by wire or placement, at a clock gate enable or on reset
recovery. The two revisions give the same groups within 0.01 ns on the
worst paths and within two ends in each group.

The logic groups by register, worst first:

=================================  ====  ======  ==============================
Registers                          Ends  WNS     Worst start
=================================  ====  ======  ==============================
``u_renorm.scaled_q_low``          6     -0.599  ``scale[4]``
``u_renorm.scaled_i_low``          6     -0.570  ``product_i[0]``
``u_solver.u_cordic.front_value``  56    -0.567  ``u_cordic.back_fold[1]``
``u_solver.u_cordic.back_value``   50    -0.517  ``u_cordic.front_fold[1]``
``u_solver.weighted_sum``          5     -0.516  ``stage_subband[2]``
``u_renorm.scaled_q_high``         7     -0.511  ``scale[13]``
``u_renorm.scaled_i_high``         8     -0.509  ``product_i[0]``
``u_renorm.high_q``, ``high_i``    13    -0.420  ``weight[20]``, ``factor[25]``
``u_renorm.low_i``, ``low_q``      9     -0.379  ``weight[0]``
``u_solver.word``                  5     -0.350  ``u_corr_mem.read_data[1]``
lanes' ``total_q``                 12    -0.335  ``u_correlator.first_pipe[7]``
``u_solver.phase``                 4     -0.244  ``u_cordic.back_value[4]``
lanes' products (four)             22    -0.237  lanes' ``chip_lane``
``u_renorm.rounded_q``             2     -0.198  ``scaled_q_low[16]``
lanes' ``total_i``                 12    -0.188  ``u_correlator.first_pipe[7]``
``u_solver.u_divider.quotient``    1     -0.185  ``fit_mean[1]``
lanes' ``result_q``                3     -0.136  ``u_correlator.first_pipe[7]``
``u_solver.fit_delay``             4     -0.130  ``weighted_sum[2]``
lanes' ``term_q``                  1     -0.024  lanes' ``product_iq[1]``
``u_renorm.product_q``             1     -0.018  ``high_q[1]``
=================================  ====  ======  ==============================

The port group is ``wgt_ready`` alone: the 64 skid entries, the 32 bits of
``wgt_data``, both skid pointers, the skid count, ``sent`` and the
renormalizer's state. The lanes' accumulate paths start at the shared
``first_pipe[7]``, whose buffer tree to every lane's load multiplexers
takes most of the 6.13 ns.

Reading
-------

The SRAM reads are met in the layout by the clock lead (Speed grade:
150 MHz, Bound). The wire share is under a fifth on every failing path, so
the other groups are met in the RTL and in synthesis at 6.666 ns, and the
netlist of release 1.6, synthesized at 8.333 ns, tells only where the logic
is deepest. Run 42 records the changes.

Homespun-CAL clip-handling revision
===================================

The clip-handling revision keeps a correlation estimate out of the estimate memory when the capture block that produced it reached full scale. For each capture port and subband, the capture writer holds a sticky flag that is set by a stored sample at full scale. The estimates of a flagged port and subband are not written in that pass, so the solver fits the last good estimate of every branch. The ports, the register map, the pass sequence and the update time are those of the base revision (Homespun-CAL interface). This document gives what differs.

The revision is built from the base RTL with a patch (``eco/clip.patch``), and its layout is a change on the routed base database within the frozen outline.

Clip flags
----------

There are 16 flags, one for each port and subband. They are internal and cannot be read through the register port.

==================  ====================================================================================
property            value
==================  ====================================================================================
index               8 x port + subband
full scale          I or Q of a stored sample is 0x7FFF or 0x8000
set                 by a stored sample at full scale, in the cycle after it is stored
cleared             when a pass starts (COMMAND.START, or the restart of a continuous pass)
reset               cleared by ``rst_core_n``
==================  ====================================================================================

A flag covers every sample of its subband, from sample 0 to sample 127. Values one step inside full scale (0x7FFE and 0x8001) do not set a flag. Only stored samples count: beats discarded before ``capN_tuser`` aligns the writer, and beats left in the input buffer after the 1,024th, set no flag in that pass. A flag stays set for the rest of its pass, also through an abort, and the next pass clears it before the first beat of that pass is stored.

Estimate writes
---------------

Correlation writes the 32 estimates of a port and subband in the write slots of the base revision. When the flag of that port and subband is set, the estimate memory's write enable is held low in those slots, and each of the 32 entries keeps what it held before the pass:

- the estimate written in the last pass in which that port and subband did not clip, or
- the no-estimate value (I = Q = 0x80000000) if no such pass has run since the last core reset.

The solve schedule does not depend on the flags. A branch is solved after the write slot of its subband-7 estimate, whether or not that estimate was written, so a pass with subband 7 clipped on either port or on both completes in the same number of cycles as a clean pass. The solver reads the estimate memory only in cycles without a write slot, as in the base revision.

A branch with the no-estimate value in any subband keeps its correction and is counted in SKIP_COUNT, by the rule of the base revision. In the first pass after a core reset, a clipped subband therefore skips the 32 branches of its port, which keep the unity correction. From the next pass in which that subband does not clip, they are solved again, and their first solve loads the fit without smoothing.

The post-reset fill of the estimate memory is never suppressed. Both ``capN_tready`` are low until the fill has ended, and the write gate follows only the write slots of lane results, so no flag can affect a fill write.

A pass with no sample at full scale behaves exactly as in the base revision.

Differences from the base revision
----------------------------------

================================  ==============================  ==============================================
item                              base                            clip-handling revision
================================  ==============================  ==============================================
estimates of a clipped subband    written                         kept from the last pass without clipping
clip flags                        none                            16, in ``cal_capture``
wrapper write input               ``memory_write``                ``memory_write`` and not ``write_clipped``
macro select and read grant       ``memory_write``                unchanged
ready count (``branch_ready``)    write slots                     unchanged
ports and registers               as specified                    unchanged
================================  ==============================  ==============================================

Implementation
--------------

Each port of ``cal_capture`` sets ``clipped[store_address[9:7]]`` when ``store_valid`` is high and the stored I or Q is at full scale. ``store_valid``, ``store_address`` and ``store_data`` are registered, so the detector starts at flip-flops. The 16 flags go to ``cal_estimate`` as ``clip_flags``.

``cal_estimate`` registers ``write_clipped`` together with ``memory_write``. It is the flag of the port and subband of the next write slot (``result_port`` for lane 0 and ``slot_port`` after it), and it is low in every cycle without a lane-result slot. The write input of the memory wrapper is the AND of ``memory_write`` and the inverse of ``write_clipped``, one gate behind two flip-flops, and the wrapper's pin-edge registers take it to the macro as in the base revision. The select, the address and the solver's read grant still follow ``memory_write`` alone, so a suppressed slot becomes a read of the macro whose data nobody uses.

A quick synthesis of both revisions with the base's synthesis script, at the slow corner and before scan, gives the following cell counts in the two units that change. Other units move by a few tens of cells between the two runs, which the layout change does not see because it keeps their netlist.

==============  ======================  ======================  ==========
unit            base                    revision                difference
==============  ======================  ======================  ==========
``u_capture``   641 flip-flops          657 flip-flops          +16
                929 other cells         1,045 other cells       +116
``u_estimate``  170 flip-flops          171 flip-flops          +1
                395 other cells         417 other cells         +22
both            2,135 cells             2,290 cells             +155
==============  ======================  ======================  ==========

Of the 138 other cells added, 18 are buffers and inverters, which placement builds again. Before any repair, the worst path into ``write_clipped`` has 4.0 ns of slack and the worst path from it, into the wrapper's pin-edge registers, 7.3 ns, with ideal clocks and wires estimated by fanout.

The layout change must add these cells beside the capture writer and the estimate write enable, with at most 300 instances added or moved. The new flip-flops join free slots of the clock leaves that the base layout built near those units, and the nearest scan chain. The sign-off configuration of the revision (``signoff/homespun_cal_eco.toml``) holds the base's limits and freezes the ports, pins, outline, placement and clock tree of the routed base database, with the new flip-flops as the only new clock sinks.

Testbench
---------

The revision's testbench is the base testbench with one more run, ``+test=clip``, whose case (``tests/cases/clip.hex``) comes from the reference model with clip handling (``Calibrator(clip=True)``). The eight runs of the base revision pass on the revision unchanged, because their blocks hold no sample at full scale (the words run keeps its samples within -32,767 to 32,766 for this reason).

The clip run passes six capture blocks. Each record is checked against the model: every weight, DONE, PASS_COUNT, SKIP_COUNT and the whole CORRECTION window.

======  ==================================================  ======  ====  =============================================
record  full-scale samples (port, beat, I, Q)               SMOOTH  skip  what it shows
======  ==================================================  ======  ====  =============================================
0       (1, 383, 0x7FFF, 5)                                 1       32    started in the first ``clk_reg`` cycle after
                                                                          a core reset; port 1 subband 2 never
                                                                          written, its branches keep unity; port 0
                                                                          holds 0x7FFE and 0x8001, which do not clip
1       none                                                1       0     flags of record 0 cleared
2       (0, 896, -20, 0x8000)                               1       0     port 0 subband 7 clipped, pass completes;
                                                                          port 1 holds 0x8001 and 0x7FFE
3       (1, 1023, 100, 0x7FFF), (0, 447, 0x8000, 7)         0       0     port 1 subband 7 and port 0 subband 3
4       (0, 901, 0x7FFF, 0x8000), (1, 896, 0x8000, 0),      2       0     subband 7 clipped on both ports, and port 1
        (1, 0, 0, 0x8000)                                                 subband 0; continuous with record 5
5       none                                                2       0     flags cleared by the continuous restart
======  ==================================================  ======  ====  =============================================

During the 512 cycles after the core reset of record 0, both ``capN_tready`` must stay low. Records 4 and 5 run back to back with CONTINUOUS set, and only record 5 is checked at the registers. The clip run fails on the base RTL at the first weight of record 0.

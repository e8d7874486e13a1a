Homespun-CAL clip-status revision
=================================

The clip-status revision makes the clip handling of the clip-handling revision visible to firmware. Firmware can read the 16 clip flags of the last pass that ended, and it can turn the suppression of clipped estimates off, so that the estimates of a clipped port and subband are written as in the base revision while the flags are still set. Everything else is as in the clip-handling revision (Homespun-CAL clip-handling revision), and this document gives only what differs.

The revision is built from the base RTL with the clip-handling patch (``eco/clip.patch``) and then ``eco/clip_status.patch``. Its layout is a change in metal alone on the routed clip-handling revision, made from spare cells that the base places for it.

Registers
---------

The revision adds one bit to CTRL and one read-only register. Every other register, field and window is as in the Homespun-CAL interface, section Register map.

=============  ==========  ======  ====================================================================
address        name        access  function
=============  ==========  ======  ====================================================================
0x000          CTRL        RW      control, bit 3 added, see below
0x009          CLIP        R       [15:0] clip flags of the last pass that ended, reset 0
=============  ==========  ======  ====================================================================

CTRL

===  ============  =====  =========================================================================
bit  name          reset  function
===  ============  =====  =========================================================================
0    CONTINUOUS    0      as in the base revision
1    IRQ_DONE_EN   0      as in the base revision
2    IRQ_ERROR_EN  0      as in the base revision
3    CLIP_WRITE    0      0: the estimates of a clipped port and subband are kept.
                          1: they are written as in the base revision. Taken when a pass starts.
===  ============  =====  =========================================================================

CLIP

=======  =====  ======================================================================================
bits     reset  function
=======  =====  ======================================================================================
[15:0]   0      bit 8 x port + subband is the clip flag of that port and subband when the last pass
                ended, by DONE, FRAME_ERROR or ABORTED
[31:16]  0      read zero
=======  =====  ======================================================================================

A write to 0x009 completes with the normal handshake, has no effect and sets no error, whether or not a pass runs. CTRL bits 31 to 4 read zero and ignore writes.

Firmware that writes CTRL as a whole word without knowing bit 3 writes 0 there, which keeps the behaviour of the clip-handling revision. With CLIP_WRITE at 0 and CLIP never read, the revision behaves exactly as the clip-handling revision at every port.

Clip write
----------

Each pass takes a copy of CLIP_WRITE in the cycle in which it starts, the same cycle in which the clip flags are cleared. This holds for a pass started by COMMAND.START and for the restart of a continuous pass, one cycle after DONE. The pass uses its copy from its first stored beat to its last weight, so one pass never mixes the two behaviours.

With the copy at 0, the estimate writes of a flagged port and subband are suppressed as in the clip-handling revision. With the copy at 1, every lane result is written as in the base revision, whatever the flags, and the flags are still set and loaded into CLIP. The solve schedule, SKIP_COUNT and the update time follow the rules of the clip-handling revision in both cases.

A write to CTRL changes CLIP_WRITE at once, and CTRL reads back the written value at any time, also during a pass. The running pass keeps its copy. A write acknowledged while no pass runs therefore applies to the next pass, and a write made during a pass applies from the next pass start. In continuous operation the restart takes the value that CTRL[3] holds in the cycle after DONE, so a write that is acknowledged before the pass sends its last weight applies to the pass that follows it.

After CLIP_WRITE has been 1 for a pass, the estimate memory holds that pass's estimates of its clipped subbands. A later pass with the copy at 0 keeps them where its flags are set. The entry kept by a suppressed write is then the estimate written last, in a pass in which that port and subband did not clip or in which the copy was 1, or the no-estimate value if no such pass has run since the last core reset.

Clip flags register
-------------------

CLIP is loaded with the 16 flags in the cycle in which a pass ends, which is the cycle in which STATUS.DONE, FRAME_ERROR or ABORTED is set. It then holds until the next pass ends or a core reset. A read of CLIP returns the loaded value, both while a pass runs and while none does. The flags of a running pass are never visible. CLIP is loaded whatever the copy of CLIP_WRITE.

=========================  ========================================================================================
end of the pass            CLIP holds
=========================  ========================================================================================
DONE                       the flags of the two complete blocks of the pass
FRAME_ERROR                the flags of the samples stored before the pass ended, on both ports, with the offending
                           beat, which is stored (Homespun-CAL interface, section Capture inputs)
ABORTED                    the flags of the samples stored before the pass ended, with the beat that the abort
                           consumes, so an abort after capture leaves the flags of both complete blocks
=========================  ========================================================================================

Beats that a pass discards before ``capN_tuser`` aligns it, and beats left in the input buffer when it ends, set no flag and do not show in CLIP. An abort that arrives while no pass runs ends no pass, and CLIP keeps its value. This includes the cycle between DONE and the restart in continuous operation.

Continuous restart
~~~~~~~~~~~~~~~~~~

In continuous operation the restart clears the flags one cycle after DONE, before firmware can see DONE or ``reg_irq``. CLIP was loaded in the DONE cycle and holds the flags of the pass that sent DONE until the following pass ends, which takes at least 1,024 + 2,048 x ceil(32 / LANES) core cycles for its capture and correlation. A read of CLIP after DONE or ``reg_irq`` has been seen, and before the following pass ends, returns the flags of the pass that set DONE, whatever the following pass clips.

Resets
------

=========================  ==============================================================================
reset                      effect
=========================  ==============================================================================
``rst_core_n``             CLIP_WRITE, the pass's copy and CLIP return to 0. A pass that the reset ends
                           loads nothing into CLIP.
``rst_reg_n`` alone        none. CTRL and CLIP are held in the core and keep their values, and a CTRL write
                           that had reached the core takes effect as the interface describes.
=========================  ==============================================================================

The first pass after a core reset uses the copy that it takes at its start. A start accepted after the reset, before any CTRL write, therefore runs with CLIP_WRITE at 0. CLIP reads 0 from the reset until the first pass ends. Accesses to CTRL and CLIP during the post-reset fill complete at once.

Differences from the other revisions
------------------------------------

========================================  ==================================  ========================================
item                                      base and clip-handling revisions    clip-status revision
========================================  ==================================  ========================================
CTRL[3]                                   reads zero, ignores writes          CLIP_WRITE, RW, reset 0
0x009                                     not in the map, reads zero          CLIP, R
estimates of a clipped subband            written (base), kept (clip          kept with the copy at 0, written with
                                          handling)                           the copy at 1
clip flags                                none (base), internal (clip         loaded into CLIP at the end of a pass
                                          handling)
ports, pass sequence and update time      as specified                        unchanged
========================================  ==================================  ========================================

Implementation
--------------

``cal_regs`` holds CLIP_WRITE beside the other CTRL fields, its copy, loaded by ``pass_start``, and the 16 CLIP flip-flops, loaded from ``clip_flags`` by ``done_pulse``, ``error_pulse`` or ``aborted_pulse``. It decodes 0x009 and adds CTRL[3] and CLIP to the register read data. The copy goes to ``cal_estimate``, where it gates ``write_clipped`` so that a pass with the copy at 1 writes every lane result. ``homespun_cal`` takes ``clip_flags`` from the capture writer to the register file as well as to the estimate memory. The change is 18 flip-flops, their load multiplexers, the decode of 0x009, 17 AND-OR terms into the read data and the gate on ``write_clipped``, about 60 cells. All flip-flops are on ``clk_core``.

The layout is the routed clip-handling revision with spare cells rewired in metal. No cell is added, moved or resized, so the base layers, the fill and the clock tree stay as they are, and the new flip-flops are spare flip-flops that the base tree already drives. The flag nets run from the capture writer on the west side to the register file's spare cluster in the south strip. Spare buffers drive them where the electrical limits need it. The mapping judges each new or extended net by its load, from the slow Liberty and the start's extracted wire, and keeps it within 0.65 of the slew and capacitance limits. A net's wire is estimated from its pins' box and the start's own detour: by pin count for a net that crosses no row of SRAMs, and for one whose box spans a row by the upper quartile of the start's nets through the channel of that row nearest the box's middle, because the changed nets are routed last, round wires that stay. A net over its limits takes a spare ``buf_4`` on its way from the driver to its far loads, where the first segment still fits, and each segment is judged again. After the revision's sign-off, the estimates are set beside the routed slews, and the comparison fails where a net over 0.3 ns routed came out more than 1.5 times its estimate in slew or length. The changed nets are routed with every other net's wires held in place, and a clock wire held with the spacing of the clock trunk's rule on Metal3 to Metal5, so that no new wire runs beside a clock leaf at the least spacing and loads it. A hold miss on a new short path takes a spare delay cell, and an antenna miss that a layer change cannot clear takes a spare diode. The decode of 0x009 joins the register read path, which sets the worst setup in the shift mode.

Testbench
---------

The revision's testbench is that of the clip-handling revision with one more run, ``+test=clip_status``, whose case (``tests/cases/clip_status.hex``) comes from the reference model of the revision (``Calibrator(clip=True, clip_status=True)``). The other nine runs pass on the revision. The registers run differs from that of the other revisions where the register map does, and nowhere else:

====================================  ==========================================  =============================
step of the registers run             base and clip-handling revision             clip-status revision
====================================  ==========================================  =============================
CTRL read after a write of FFFFFFF8   reads 0                                     reads 8 (CLIP_WRITE)
unmapped addresses written and read   0x009, 0x00F, 0x0FF and seven more          0x00A in place of 0x009
unmapped address read during a pass   0x009                                       0x00A
====================================  ==========================================  =============================

The clip-status run passes nine capture blocks. Each complete record is checked against the model: every weight, DONE, PASS_COUNT, SKIP_COUNT, the whole CORRECTION window and CLIP. The case also holds the copy of CLIP_WRITE that the model gave each record (copy in the table), and the run fails if it sets another.

======  ============================  ====  ======  ====  ==========================================================
record  full-scale samples            copy  CLIP    skip  what it shows
        (port, beat)
======  ============================  ====  ======  ====  ==========================================================
0       (1, 300)                      0     0x0400  32    reset values, CLIP written while idle, CTRL bits 31 to 4;
                                                          CTRL written whole for IRQ_DONE_EN after CLIP_WRITE was
                                                          set, so port 1 subband 2 is never written; port 0 holds
                                                          0x7FFE and 0x8001, which do not clip
1       (0, 700), (1, 260)            1     0x0420  0     clipped subbands written as in the base revision
2       (0, 0), (1, 832)              1     0x4001  0     CLIP_WRITE cleared during the pass, before port 1 subband
                                                          6 is written, which is still written; CTRL and CLIP read
                                                          and CLIP written during the pass
3       (0, 448), (1, 1023)           0     0x8008  0     CLIP_WRITE set during the pass, before port 0 subband 3
                                                          is written, which is still kept
4       (1, 901), (0, 130)            1     0x8002  0     continuous, CLIP_WRITE cleared during the pass, before
                                                          port 1 subband 7 is written, which is still written
5       (0, 20), (0, 770), (1, 778)   0     0x4041  0     the restart takes the cleared bit; CLIP read after DONE of
                                                          record 4, and again once both ports of record 5 have
                                                          passed beat 900
6       (0, 100), (0, 800), (1, 300)        0x0401        aborted with port 0 held before beat 700, so beat 800 is
                                                          never stored; an abort while idle keeps CLIP
7       (0, 500), (0, 900), (1, 50)         0x0108        frame error on port 0 beat 500 (``capN_tuser`` set), a
                                                          full-scale beat that is stored; beat 900 is never stored
8       (1, 1000)                     0     0x8000  32    CLIP_WRITE set, then a register reset alone, which keeps
                                                          CTRL and CLIP, and a core reset, which clears both, with a
                                                          start in the first ``clk_reg`` cycle after it
======  ============================  ====  ======  ====  ==========================================================

For record 7 the generator checks that the flags do not depend on how far port 1 got before the frame error, from beat 400 on. On the RTL of the clip-handling revision the run fails at its first read of CLIP_WRITE, on CLIP after every pass, and on the weights and corrections of records 1, 2, 4 and 5, whose estimates the copy of CLIP_WRITE decides.

Each of the following changes to the revision's RTL was made alone in a copy and run through the clip-status run in the simulator. All but one fail it:

============================================================  ==================================================
change                                                        first failure
============================================================  ==================================================
copy of CLIP_WRITE loaded in every cycle                      weights of record 2
copy of CLIP_WRITE loaded at DONE instead of at pass start    weights of record 1
write gate without the copy                                   weights of record 1
write gate without the flags                                  weights of record 0
CLIP_WRITE reset to 1                                         CTRL read after the first reset
CLIP reset to all ones                                        CLIP read after the first reset
CLIP not loaded on an abort                                   CLIP after the abort of record 6
CLIP not loaded on a frame error                              CLIP after the frame error of record 7
live flags read at 0x009 in place of CLIP                     CLIP read during record 2
CLIP also loaded by a write to 0x009                          CLIP written during record 2
copy of CLIP_WRITE reset to 1                                 none
============================================================  ==================================================

The copy's reset value cannot be seen at the ports, because every pass loads the copy before its first estimate write.

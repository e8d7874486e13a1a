Clip-handling revision
======================

The clip-handling revision suppresses the estimate writes of a capture port and subband in which a stored sample reached full scale, so that the solver fits the last good estimate. It is specified in the Homespun-CAL clip-handling revision document.

The base revision is frozen: its RTL, testbench and scripts are not edited, so that make rebuilds its database. The revision's RTL and test changes are kept here as one patch against the base, ``clip.patch``, in the format of ``git diff`` with paths from the repository root.

Applying the patch
------------------

``make eco-rtl`` copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` of the checkout to ``build/eco/src/`` and applies the patch there. It fails when a hunk does not apply exactly, with an offset or fuzz too, because that means the base has moved under the patch. The other targets start from a fresh copy:

======================  ================================================================================
target                  result
======================  ================================================================================
``eco-rtl``             the patched copy in ``build/eco/src/``
``eco-cases``           the patched case generator run again, and its cases compared with the patched copy's
``eco-sim``             the nine testbench runs of the revision in the simulator, logs in ``build/eco/logs/``
``eco-synth``           a quick synthesis of the copy with the base's script, counts in ``build/eco/synth/``
``eco-function``        the function checks of the revision's sign-off configuration
``eco-layout``          the synthesis of the copy, the layout change on the base and the revision's GDS,
                        in ``build/homespun_cal_eco/``
``eco-equivalence``     the revision's final netlist proved against the patched RTL, with ``scan_en`` at 0
``eco-signoff-checks``  the revision's layout checks, with a summary in its ``reports/signoff_checks.rpt``
``eco-checks-bad``      the clock tree change and chain length checks, seen to fail on doctored copies
``eco-signoff``         ``eco-layout``, the revision's hand-off views in ``build/handoff/homespun_cal_eco/``,
                        its layout checks and its whole sign-off in ``build/so_eco/``
======================  ================================================================================

The revision's design description, ``designs/homespun_cal_eco.json``, and its sign-off configuration, ``signoff/homespun_cal_eco.toml``, name the files of the patched copy. Every bench run gets ``+cases=build/eco/src/tests/cases``, so that the testbench reads its cases from the copy.

What the patch changes
----------------------

==========================  ==========================================================================
file                        change
==========================  ==========================================================================
``rtl/cal_capture.sv``      16 sticky clip flags, set by a stored sample at full scale, cleared by
                            ``capture_arm``, and the ``clip_flags`` output
``rtl/cal_estimate.sv``     the ``write_clipped`` register and the gate on the macro's write pin
``rtl/homespun_cal.sv``     ``clip_flags`` from the capture writer to the estimate memory
``tb/tb_homespun_cal.sv``   the ``clip`` run, and the ``+cases=DIR`` plusarg (default ``tests/cases``)
``tests/gen_cases.py``      the ``clip`` scenario, from the model with clip handling
``tests/cases/clip.hex``    the case that the generator writes for it
==========================  ==========================================================================

Layout change
-------------

The revision's layout is made by ``flow/homespun_cal/eco.tcl`` from the base's routed database, ``build/homespun_cal/6_final.odb``, which make rebuilds from the frozen scripts, and from the base's wires of each corner. The script finds every object by instance, net or pin name, so a later base needs a change to it only where that base is built differently. The base of run 17 needed two (Run 12: layout change of the clip-handling revision, section Changes for the base of run 17). Its steps are:

1. The slack at the estimate memory's ``A_WEN`` and ``A_MEN`` pins is reported on the base.
2. Registers of the patched netlist that the base lacks are the new ones (16 clip flags and ``write_clipped``). Their fan-in cones are copied from that netlist without its buffers. Each cone input is taken from the nearest buffered copy of the base register's output that has room under the fanout limit of 8, and each new register takes the reset net of the nearest base register with the same reset.
3. Two gates are written by hand at the wrapper's pin registers: ``write_q`` takes its old data and not ``write_clipped``, and ``read_q`` its old data or ``write_clipped`` and ``select``.
4. Base cells are locked until the routes are done. The logic of a new register is placed at the median of the base registers that it feeds, or of those in its fan-in cone where it feeds none.
5. Each new register takes the leaf of ``reports/spare_leaves.rpt`` nearest its logic that is fed from ``clk_core`` through buffers alone, has fewer than 8 loads, drives only registers and has a free stretch of fill within 50 um of its driver, and is placed in that stretch. A leaf that drives a clock gate or a lead cell added after the tree is part of the tree and is passed over. The register sits by its leaf rather than by its logic, because a far sink lengthens a net of the frozen tree and slows the clock edge at every register on it, while the longer data wire only costs setup slack. Fill within 50 um of the new cells is taken out for the legalizer, and fill that they do not overlap goes back under its own name. Each register is stitched into the chain of the nearest ``clk_core`` base flop, after that flop.
6. Repair runs with every base cell and net held, except the base nets that the new loads put over the fanout limit. A cell that repair resizes can come back as a new object, so the new cells are collected again by name and legalized once more. The chain report of the revision is then traced again from the scan inputs.
7. The wires of every net whose pins changed are removed inside an incremental global route, and the router completes them, with Metal2 closed over the shapes of every open spare output as in the base's route, so that no new wire takes the access that the clip-status change needs there. Gaps left by the new cells are filled, and the closures are removed.
8. The revision's wires are extracted from its DEF and scaled by corner, as the base's finish stage does, and the flow's timing reports are written with the slack at the two enable pins.

Besides the timing reports, the script writes ``eco_changes.rpt`` (cells added, moved and removed, fill, rerouted nets), ``eco_clock_leaves.rpt`` (the leaf of each new register, its distance from the logic and from the leaf's driver, and the free slots that the base held within 50 um of the new registers), ``eco_scan.rpt``, ``eco_enable_slack_before.rpt``, ``eco_enable_slack_after.rpt`` and ``scan_chains.rpt`` into the revision's ``reports/``.

The equivalence check compares the final netlist with the patched RTL, and the frozen table of the sign-off configuration with the base's routed DEF. ``check_clock_change.py`` requires the base's clock tree cells to be unchanged and every new sink to be a listed register on a leaf of the base. The floorplan check holds the chains to the lengths of the revision's report in place of the stitcher's balance, because the new flops join the nearest chains.

Changing the revision
---------------------

Make a scratch git repository in ``build/eco/`` from the base's ``rtl/``, ``tb/``, ``tests/`` and ``model/``, commit it, apply the patch, and edit there. Run ``python3 tests/gen_cases.py`` in it after a change to the scenarios, then write ``git diff`` of the scratch repository (with ``git add -N`` for new files) to ``eco/clip.patch``.

Clip-status revision
====================

The clip-status revision adds CTRL[3] CLIP_WRITE and the CLIP register at 0x009 to the clip-handling revision. It is specified in the Homespun-CAL clip-status revision document. Its RTL and test changes are one patch, ``clip_status.patch``, applied after ``clip.patch`` to the same copy, in the same format. The base and the clip-handling revision are not edited for it.

``make eco2-rtl`` copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` to ``build/eco2/src/`` and applies both patches in order. Each must apply exactly, without offset or fuzz, as for ``eco-rtl``. The other targets start from a fresh copy:

========================  ============================================================================
target                    result
========================  ============================================================================
``eco2-rtl``              the copy with both patches in ``build/eco2/src/``
``eco2-cases``            the patched case generator run again and its cases compared with the copy's,
                          and the patched model's tests
``eco2-sim``              the ten testbench runs of the revision in the simulator, logs in
                          ``build/eco2/logs/``
``eco2-function``         the function checks of the revision's sign-off configuration, in
                          ``build/eco2/signoff-function/``
``eco2-synth``            a synthesis of the copy with the base's script, the reference of the proof
``eco2-change``           the change alone, synthesized onto the kinds of cell that the spares hold
``eco2-layout``           the change mapped onto free spares of the routed clip-handling revision,
                          with each new or extended net held to its load limits by spare
                          ``buf_4``, and only its nets routed again, in ``build/homespun_cal_eco2/``
``eco2-map-bad``          the change mapped by span alone with the load check run, which has to stop
                          on the register file's read-data select
``eco2-map-routed``       the mapping's load estimates beside the routed slews of the sign-off run
``eco2-equivalence``      the revision's final netlist proved against the patched RTL, with
                          ``scan_en`` at 0
``eco2-signoff-checks``   the revision's layout checks, with the frozen comparison, the check that
                          the read data's terms are spares of the register file's cluster, and
                          ``eco2-map-bad``
``eco2-checks-bad``       the frozen and cluster checks, seen to fail on doctored DEFs
``eco2-signoff``          ``eco2-layout``, the revision's hand-off views, its layout checks and its
                          whole sign-off in ``build/so_eco2/``, then ``eco2-map-routed``
========================  ============================================================================

The revision's design description, ``designs/homespun_cal_eco2.json``, names the files of the copy, its model and its ten runs, each with ``+cases=build/eco2/src/tests/cases``. Its sign-off configuration, ``signoff/homespun_cal_eco2.toml``, includes the same limits, freezes ports, pins, pin order, outline, placement, base layers and clock tree against the routed clip-handling revision, holds the cells added, moved and resized at 0 by a goal, and holds the committed hand-off views in ``handoff/homespun_cal_eco2/`` to the built ones.

What the second patch changes
-----------------------------

=================================  ==========================================================================
file                               change
=================================  ==========================================================================
``rtl/cal_regs.sv``                CLIP_WRITE in CTRL[3], its copy loaded by ``pass_start`` (output
                                   ``cfg_clip_write``), CLIP loaded from ``clip_flags`` when a pass ends,
                                   the decode of 0x009 and both in the register read data
``rtl/cal_estimate.sv``            the ``clip_write`` input, which lets every lane result through the write
                                   gate of ``write_clipped``
``rtl/homespun_cal.sv``            ``clip_flags`` to the register file as well, and the copy to the estimate
                                   memory
``tb/tb_homespun_cal.sv``          the ``clip_status`` run, and the registers run's changes below
``tests/gen_cases.py``             the ``clip_status`` scenario, from the model of the revision, with the
                                   expected CLIP and the copy of CLIP_WRITE at +0xA85 and +0xA86 of each
                                   record of that case alone
``tests/cases/clip_status.hex``    the case that the generator writes for it
``model/homespun_cal_model.py``    ``Calibrator(clip_status=True)``, with ``clip_write`` taken by each pass,
                                   ``clip_register`` loaded at its end and ``end_in_capture`` for a pass
                                   ended before correlation; without the option nothing changes
``model/test_model.py``            the model's tests of the three revisions
``model/README.rst``               the option
=================================  ==========================================================================

The registers run reads CTRL after a write of 0xFFFFFFF8 and expects 8, because CLIP_WRITE reads back. Its lists of unmapped addresses, written and read while idle and read during a pass, take 0x00A in place of 0x009, which the revision maps. No other run changes, and the other case files are those of the clip-handling revision byte for byte.

Changing the revision
---------------------

Make a scratch git repository in ``build/eco2/`` from the base's ``rtl/``, ``tb/``, ``tests/`` and ``model/``, apply ``clip.patch`` and commit, then apply ``clip_status.patch`` and edit there. Run ``python3 tests/gen_cases.py`` in it after a change to the scenarios, then write ``git diff`` against the clip-handling commit (with ``git add -N`` for new files) to ``eco/clip_status.patch``.

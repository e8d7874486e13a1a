Clip-handling revision
======================

The clip-handling revision suppresses the estimate writes of a capture port and subband in which a stored sample reached full scale, so that the solver fits the last good estimate. It is specified in the Homespun-CAL clip-handling revision document.

The base revision is frozen: its RTL, testbench and scripts are not edited, so that make rebuilds its database. The revision's RTL and test changes are kept here as one patch against the base, ``clip.patch``, in the format of ``git diff`` with paths from the repository root.

Applying the patch
------------------

``make eco-rtl`` copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` of the checkout to ``build/eco/src/`` and applies the patch there. It fails when a hunk does not apply exactly, with an offset or fuzz too, because that means the base has moved under the patch. The other targets start from a fresh copy:

================  ======================================================================================
target            result
================  ======================================================================================
``eco-rtl``       the patched copy in ``build/eco/src/``
``eco-cases``     the patched case generator run again, and its cases compared with the patched copy's
``eco-sim``       the eight testbench runs of the revision in the simulator, logs in ``build/eco/logs/``
``eco-synth``     a quick synthesis of the copy with the base's script, counts in ``build/eco/synth/``
``eco-function``  the function checks of the revision's sign-off configuration
================  ======================================================================================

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

Changing the revision
---------------------

Make a scratch git repository in ``build/eco/`` from the base's ``rtl/``, ``tb/``, ``tests/`` and ``model/``, commit it, apply the patch, and edit there. Run ``python3 tests/gen_cases.py`` in it after a change to the scenarios, then write ``git diff`` of the scratch repository (with ``git add -N`` for new files) to ``eco/clip.patch``.

Run 02: outline from the committed RTL
======================================

Run 01 synthesized 38,745 cells and 559,962 um2 of standard cells, against the
555,614 um2 from which its outline had been derived. The outline was derived
again from the synthesis of the committed RTL, so that cells and macros take
53% of the core outside the keep-out:

==========================  ==================  ==================
Figure                      Run 01              Run 02
==========================  ==================  ==================
Outline (um)                2127.84 x 1519.56   2133.12 x 1523.34
Keep-out (um)               672.96 x 480.06     674.40 x 480.06
Starting utilization        52.6%               52.4%
Placed WNS, slow (ns)       +0.790              +0.876
Final WNS, slow (ns)        +0.202              +0.593
Final hold, fast (ns)       +0.057              +0.068
Router violations           0                   0
==========================  ==================  ==================

Both runs synthesized the same RTL to the same netlist, so the timing
differences come from the outline and the placement it led to.

The CI checks passed: no constraint matches nothing, no end is unconstrained,
every supply pin reaches the grid, the floorplan check found no fault and
failed on each fault of a doctored copy, and the detail-placed netlist is
equivalent to the RTL with ``scan_en`` at 0. The 16 chains hold 316 or 317
flip-flops each in ``clk_core`` and 134 in ``clk_reg``.

Worst paths by unit
-------------------

After routing, every unit has positive setup slack at the slow corner::

  u_correlator      0.599    0.000      0  u_correlator.g_lane[2].u_lane.product_iq[22]$_DFF_P_/D
  u_renorm          0.639    0.000      0  u_renorm.high_i[23]$_DFF_P_/D
  u_solver          0.593    0.000      0  u_solver.phase[19]$_DFFE_PP_/D
  u_estimate        1.341    0.000      0  u_estimate.u_mem.read_data[2]$_DFF_P_/D
  u_capture         1.456    0.000      0  u_capture.u_bank1.read_data[4]$_DFF_P_/D

The lane's partial product and the solver's phase accumulation are the paths
to watch if the clock tightens.

Failed or not checked
---------------------

Two macros missed the 0.6 to 0.8 ns clock lead: the estimate memory at 0.544 ns
and the correction memory at 0.553 ns. Both take over 130 registers at their
pins, spread over a macro edge of 784 um, and the earlier nets of their trees
were either full or gave leads above 0.8 ns. The tightest routing area moved to
the west strip at the port 0 capture channel (121% of capacity over 0.3% of the
die), without router violations. Sign-off was not run, because its design
description did not exist yet.

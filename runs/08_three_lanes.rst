Run 08: three lanes, the run 06 clock tree and the keep-out edge
================================================================

The design moved to three lanes (trial synthesis record), so the outline was derived again from the smaller cell area (510,392 um2): the die is 2100.96 x 1500.66 um and the keep-out 664.32 x 476.28 um. The clock tree of run 06 was taken, with a 0.2 ns skew bound and the SRAM clock lead aimed at 0.65 ns against the registers that the clock check traces.

The first layout of this run drew cell well layers inside the keep-out, which the GDS check found::

  FAIL 14/0: 244 shapes inside the keep-out, 17.251 um2, within (1436.64,1032.12;1436.71,1492.92)
  FAIL 31/0: 122 shapes inside the keep-out, 59.626 um2, within (1436.64,1031.55;1436.88,1493.49)

The rows beside the keep-out ended exactly at its west edge, and a cell's NWell and pSD shapes reach up to 0.24 um past its outline. The rows now stop 1 um short of the keep-out, and the second layout passed the check on all 35 layers.

==============================  ================  ================
figure                          run 04 (4 lanes)  run 08 (3 lanes)
==============================  ================  ================
placed setup WNS, slow          +0.797 ns         +0.766 ns
final setup WNS, slow           +0.475 ns         +0.260 ns
final hold WNS, fast            +0.050 ns         +0.074 ns
shift setup WNS, slow           +2.069 ns         +2.391 ns
clock insertion, slow, derated  2.065 ns          1.725 ns
register skew, slow, derated    0.310 ns          0.210 ns
SRAM clock leads, slow          0.700 to 0.839    0.585 to 0.843
global route overflow           0                 0
router violations               0                 0
free clock sinks near flags     418 and 21        482 and 47
==============================  ================  ================

The insertion and skew targets are met. Three SRAM clock pins still fall outside the 0.6 to 0.8 ns window at the slow corner: reference bank 6 (0.843 ns), reference bank 7 (0.596 ns) and the correction memory (0.585 ns). The lead step aims the leads with placement-stage wire estimates, which differ from the extracted ones by up to 0.1 ns on the longest macro clock wires. This miss stands in the sign-off's pending list. The final setup slack fell by 0.28 ns, like run 06, on single data nets that the router detoured; the cause was not established. The global-route stage was not rerun for this layout, so no global-route figures are given.

A whole sign-off of this layout then failed its electrical check on one net::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_correlator.g_lane[1].u_lane.term_q[24]$_DFF_P_/Q 347 fF (at most 300)

The route stage repaired only timing on the global-route parasitics. It now runs ``repair_design`` there first, so slew, capacitance and fanout are repaired before detailed routing. The electrical and slack checks then passed, and the final setup slack of the flow rose from +0.193 to +0.260 ns. That sign-off run was stopped once the fault was found, and the whole run was made again on the repaired layout.

On the repaired layout the clock check gives an insertion delay of 1.721 ns and a register skew of 0.203 ns at the slow corner, and the three SRAM clock pins outside the window lead by 0.826 ns (reference bank 6), 0.591 ns (reference bank 7) and 0.587 ns (correction memory).

Run 21: where the workload's power goes
=======================================

Run 21 measures the power of the base of release 1.1, the final layout of run
19c that sign-off run 20 put at 22.03 mW, and divides it by unit, by clock
gate, by phase of the workload and by level of the clock tree. The final
netlist runs the locked testbench's workload (``+test=workload
+period_ns=8.333``) in Verilator, with the cell models that the netlist
checks build from the typical Liberty and the kit's SRAM models. A wrapper
(``tests/power/power_tb.sv``) instantiates the testbench unchanged and writes
the activity of every pin of the design as SAIF. The layout tool then reads
the final database, the flow's typical extraction, the functional
constraints and each activity file, and reports power at the typical corner
(1.20 V, 25 C) with ``flow/power_report.tcl``. OpenROAD runs the same script
on the DEF as a second opinion, and ``scripts/power_tables.py`` writes the
tables below. The whole analysis is one command on the results of release
1.1, and took 6 min 22 s::

  make power-report POWER_STAGE=6_final POWER_RESULTS=<results of release 1.1> POWER_REFERENCE=22.03

Windows
-------

Each window is a simulation of its own, which dumps from its opening edge to
its closing one and stops there. The boundaries come from the design's own
pulses. A pass opens on the rising edge of ``u_sequencer.pass_start`` (the
start command, or the restart of continuous mode) and closes on the rising
edge of ``u_sequencer.done_pulse`` (the pass that sets DONE). The register
loading runs from the release of ``rst_core_n`` to the first pass start, and
the tail from the fourth done pulse to the end of the testbench, which reads
back the 128 correction words. The whole run is dumped from time 0. The
windows leave 0.281 us of the whole run out: the reset before its release
and the restart cycle between two passes. The gate-level run passes the
testbench with the RTL's update figure, and ends at the same time as the
sign-off's workload::

  POWER EDGE pass_start 1 962115.681
  POWER EDGE pass_done 1 1170449.014
  POWER EDGE pass_start 2 1170457.347
  ...
  POWER EDGE pass_done 4 1795873.996
  FIGURE update_cycles 23914
  BENCH PASS
  POWER WINDOW whole 0.000 1848171.283 passes 4 4

Verilator counts the time at 0 and writes the duration from the start of
the run, while it counts the high time and the toggles from the dump. ``scripts/power_window.py`` therefore rebases each window's SAIF on its
opening and checks that the times add up. Every window annotates all
146,355 pins, and none is left to the default activity::

  Annotated 146355 pin activities.
  saif        146355
  unannotated     0

Power by group
--------------

The report of the whole run, in W::

  Group                    Internal    Switching      Leakage        Total
                              Power        Power        Power        Power (Watts)
  ------------------------------------------------------------------------
  Sequential           7.234046e-03 6.612154e-04 3.206927e-06 7.898469e-03  46.0%
  Combinational        7.978934e-04 1.558442e-03 4.517696e-06 2.360853e-03  13.8%
  Clock                2.887290e-03 3.265248e-03 4.614268e-07 6.152999e-03  35.8%
  Macro                7.445537e-04 8.338928e-06 2.227674e-06 7.551203e-04   4.4%
  Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
  ------------------------------------------------------------------------
  Total                1.166378e-02 5.493244e-03 1.041372e-05 1.716744e-02 100.0%

The macro figure is far too low. An SRAM's clock pin costs 19.6 to 80.0 pJ
for each read or write (Table 2) and almost nothing when idle, and the power
report takes the chance of a read as the product of the shares of time for
which ``A_MEN`` and ``A_REN`` are high. A capture bank has each high for
about 11% of the run, so the report charges it for 1.1% of the cycles,
while it reads in 10.2% of them. The SRAM wrappers raise ``A_MEN`` exactly
when ``A_WEN`` or ``A_REN`` is high and never raise both, so the tables count
the reads and writes from the activity instead, after checking that the high
time of ``A_MEN`` is the sum of the other two on every SRAM. Counted, the
SRAM clock pins take 5.156 mW against the 0.703 mW that the report gives
them. The tables give totals both ways, and the counted figures are the ones
to use. With the counted accesses the whole run and the sum of the windows
agree to 0.002 mW (Table 6), where the reported figures differ by 0.74 mW.

Table 1, the whole run by group, in mW:

=============  ========  =======================
group          reported  SRAM accesses counted
=============  ========  =======================
clock          6.153     6.153
sequential     7.898     7.898
combinational  2.361     2.361
macro          0.755     5.209
total          17.167    21.621
=============  ========  =======================

Table 2, the SRAMs in the whole run. Read and write are the Liberty's energy
of the clock pin for each (pJ), macro is the report's power of the whole
macro, clock pin the report's power of its clock pin alone, and counted the
clock pin's power from the counted accesses (mW):

==  ============================  ======  =====  ======  ====  =====  =====  =========  =======
#   SRAM                          size    reads  writes  read  write  macro  clock pin  counted
==  ============================  ======  =====  ======  ====  =====  =====  =========  =======
1   u_capture.u_bank0             512x32  22528  2048    36.0  42.3   0.062  0.058      0.486
2   u_capture.u_bank1             512x32  22528  2049    36.0  42.3   0.062  0.058      0.486
3   u_capture.u_bank2             512x32  22528  2048    36.0  42.3   0.062  0.058      0.486
4   u_capture.u_bank3             512x32  22528  2049    36.0  42.3   0.062  0.058      0.486
5   u_correlator.g_bank[0].u_ref  512x16  32768  512     19.6  23.5   0.060  0.058      0.353
6   u_correlator.g_bank[1].u_ref  512x16  32768  512     19.6  23.5   0.060  0.058      0.353
7   u_correlator.g_bank[2].u_ref  512x16  32768  512     19.6  23.5   0.060  0.058      0.353
8   u_correlator.g_bank[3].u_ref  512x16  32768  512     19.6  23.5   0.060  0.058      0.353
9   u_correlator.g_bank[4].u_ref  512x16  32768  512     19.6  23.5   0.060  0.058      0.353
10  u_correlator.g_bank[5].u_ref  512x16  32768  512     19.6  23.5   0.060  0.058      0.353
11  u_correlator.g_bank[6].u_ref  512x16  32768  512     19.6  23.5   0.060  0.058      0.353
12  u_correlator.g_bank[7].u_ref  512x16  32768  512     19.6  23.5   0.060  0.058      0.353
13  u_estimate.u_mem              512x64  2048   2593    68.9  80.0   0.011  0.005      0.189
14  u_renorm.u_nominal_mem        512x32  4120   512     36.0  42.3   0.005  0.003      0.092
15  u_solver.u_corr_mem           64x64   4504   353     39.1  50.5   0.010  0.003      0.105
-   total                                                             0.755  0.703      5.156
==  ============================  ======  =====  ======  ====  =====  =====  =========  =======

Power by unit
-------------

Table 3 gives the whole run by unit, each cell taken by the first level of
its name. The clock tree's buffers carry top-level names, so a unit's clock
column holds only its clock gates, and the tree itself is the row ``top:
clock tree``. Synthesis named the combinational cells of the lanes and the
reference banks after ``u_correlator``, so their logic is in ``u_correlator,
rest`` and the lane and bank rows hold flip-flops, gates and SRAMs. Windows
is the mean of the windows weighted by their length, and counted the total
with the SRAM accesses counted (mW):

==  ======================  =====  =====  =====  ==========  =============  =====  ======  =======  =======  =======
#   unit                    cells  flops  clock  sequential  combinational  macro  total   share %  windows  counted
==  ======================  =====  =====  =====  ==========  =============  =====  ======  =======  =======  =======
1   u_capture               1783   641    0.004  1.075       0.071          0.249  1.398   8.1      1.651    3.111
2   u_correlator            10640  1588   0.011  4.065       1.622          0.480  6.179   36.0     6.658    8.545
3   u_correlator.g_lane[0]  355    354    0.004  0.873       0.000          0.000  0.877   5.1      0.877    0.877
4   u_correlator.g_lane[1]  355    354    0.004  0.804       0.000          0.000  0.807   4.7      0.807    0.807
5   u_correlator.g_lane[2]  355    354    0.004  0.848       0.000          0.000  0.852   5.0      0.852    0.852
6   u_correlator.g_bank[0]  111    47     0.000  0.147       0.000          0.060  0.207   1.2      0.266    0.502
7   u_correlator.g_bank[1]  111    47     0.000  0.141       0.000          0.060  0.201   1.2      0.260    0.496
8   u_correlator.g_bank[2]  111    47     0.000  0.139       0.000          0.060  0.199   1.2      0.259    0.495
9   u_correlator.g_bank[3]  111    47     0.000  0.144       0.000          0.060  0.204   1.2      0.263    0.499
10  u_correlator.g_bank[4]  111    47     0.000  0.143       0.000          0.060  0.203   1.2      0.263    0.499
11  u_correlator.g_bank[5]  111    47     0.000  0.138       0.000          0.060  0.198   1.2      0.258    0.494
12  u_correlator.g_bank[6]  111    47     0.000  0.140       0.000          0.060  0.201   1.2      0.260    0.496
13  u_correlator.g_bank[7]  111    47     0.000  0.143       0.000          0.060  0.203   1.2      0.263    0.499
14  u_correlator.u_xbar     27     27     0.000  0.072       0.000          0.000  0.072   0.4      0.072    0.072
15  u_correlator, rest      8660   123    0.000  0.334       1.622          0.000  1.956   11.4     1.956    1.956
16  u_estimate              693    170    0.000  0.448       0.002          0.011  0.462   2.7      0.465    0.645
17  u_solver                9063   1017   0.004  0.915       0.115          0.010  1.044   6.1      1.046    1.145
18  u_renorm                10100  713    0.002  0.730       0.075          0.005  0.811   4.7      0.813    0.901
19  u_sequencer             157    32     0.000  0.092       0.002          0.000  0.094   0.6      0.094    0.094
20  u_regs                  753    186    0.000  0.485       0.006          0.000  0.491   2.9      0.490    0.491
21  u_bridge                255    170    0.003  0.082       0.000          0.000  0.084   0.5      0.084    0.084
22  u_core_reset            2      2      0.000  0.005       0.000          0.000  0.005   0.0      0.005    0.005
23  u_reg_reset             2      2      0.000  0.001       0.000          0.000  0.001   0.0      0.001    0.001
24  u_scan_out              16     0      0.000  0.000       0.000          0.000  0.000   0.0      0.000    0.000
25  top: clock tree         1154   0      6.129  0.000       0.000          0.000  6.129   35.7     6.129    6.129
26  top: repair buffers     4839   0      0.000  0.000       0.396          0.000  0.396   2.3      0.397    0.396
27  top: hold buffers       1081   0      0.000  0.000       0.044          0.000  0.044   0.3      0.044    0.044
28  top: port buffers       231    0      0.000  0.000       0.002          0.000  0.002   0.0      0.002    0.002
29  top: remapped logic     1193   0      0.000  0.000       0.026          0.000  0.026   0.2      0.026    0.026
30  top: other              6      0      0.000  0.000       0.000          0.000  0.000   0.0      0.000    0.000
-   total                   41968  4521   6.153  7.898       2.361          0.755  17.167  100.0    17.906   21.621
==  ======================  =====  =====  =====  ==========  =============  =====  ======  =======  =======  =======

The flip-flops take 7.90 mW, of which the 1,915 that no gate stops take
5.14 mW. A flip-flop of ``sg13g2_sdfrbpq_1`` whose data does not change
costs 2.57 uW on a running clock, nearly all of it in its clock pin.

Clock gates
-----------

The netlist holds ten clock gates, instances of ``cal_clock_gate``
(``sg13g2_slgcp_1``). Table 4 gives the flip-flops below each, traced from
the gate's ``GCLK`` through the tree to the ``CLK`` pins, their power in the
whole run, and the share of the time for which the gate's ``GATE`` pin is
high, in the whole run and in the windows. No gate sits below another.

==  =============================  ========  =====  =====  ==========  =====  =====  =====  ======
#   gate                           clock     above  flops  flop power  whole  load   tail   passes
==  =============================  ========  =====  =====  ==========  =====  =====  =====  ======
1   u_bridge.u_held_gate           clk_reg   -      45     0.004       4.9    8.9    8.3    0.0
2   u_bridge.u_rdata_gate          clk_core  -      32     0.002       1.2    2.2    2.1    0.0
3   u_capture.g_port[0].u_gate     clk_core  -      144    0.015       2.0    0.0    0.0    4.3
4   u_capture.g_port[1].u_gate     clk_core  -      144    0.017       2.0    0.0    0.0    4.3
5   u_correlator.g_lane[0].u_gate  clk_core  -      354    0.873       40.6   0.0    0.0    90.1
6   u_correlator.g_lane[1].u_gate  clk_core  -      354    0.804       40.6   0.0    0.0    90.1
7   u_correlator.g_lane[2].u_gate  clk_core  -      354    0.848       40.6   0.0    0.0    90.1
8   u_renorm.u_datapath_gate       clk_core  -      455    0.052       2.3    0.0    0.0    5.0
9   u_solver.u_cordic.u_gate       clk_core  -      176    0.053       4.6    0.0    0.0    10.3
10  u_solver.u_datapath_gate       clk_core  -      548    0.090       5.0    0.0    0.0    11.2
-   ungated                        both      -      1915   5.139       100.0  100.0  100.0  100.0
==  =============================  ========  =====  =====  ==========  =====  =====  =====  ======

Table 5 gives the ungated flip-flops by unit, with their power and the mean
share of clock cycles in which a flip-flop's output changes:

==  ======================  ========  =====  =====  =========
#   unit                    clock     flops  power  changes %
==  ======================  ========  =====  =====  =========
1   u_capture               clk_core  353    1.042  3.13
2   u_solver                clk_core  293    0.771  0.47
3   u_renorm                clk_core  258    0.678  0.35
4   u_regs                  clk_core  186    0.485  0.32
5   u_estimate              clk_core  170    0.448  0.37
6   u_correlator, rest      clk_core  123    0.334  0.94
7   u_correlator.g_bank[0]  clk_core  47     0.147  4.24
8   u_correlator.g_bank[3]  clk_core  47     0.144  4.10
9   u_correlator.g_bank[7]  clk_core  47     0.143  4.16
10  u_correlator.g_bank[4]  clk_core  47     0.143  4.19
11  u_correlator.g_bank[1]  clk_core  47     0.141  4.18
12  u_correlator.g_bank[6]  clk_core  47     0.140  4.26
13  u_correlator.g_bank[2]  clk_core  47     0.139  4.11
14  u_correlator.g_bank[5]  clk_core  47     0.138  4.23
15  u_sequencer             clk_core  32     0.092  2.54
16  u_correlator.u_xbar     clk_core  27     0.072  0.23
17  u_bridge                clk_reg   87     0.059  1.40
18  u_bridge                clk_core  6      0.016  2.43
19  u_core_reset            clk_core  2      0.005  0.00
20  u_reg_reset             clk_reg   2      0.001  0.00
-   total                             1915   5.139
==  ======================  ========  =====  =====  =========

Phases
------

Table 6 gives each window alone: its times (us), its mean power by group as
reported, its total and energy as reported, and its total and energy with
the SRAM accesses counted (mW, uJ):

=  =======  ========  ========  ========  =====  ==========  =============  =====  ======  ======  ==============  ===============
#  window   opens     closes    length    clock  sequential  combinational  macro  total   energy  total, counted  energy, counted
=  =======  ========  ========  ========  =====  ==========  =============  =====  ======  ======  ==============  ===============
1  whole    0.000     1848.171  1848.171  6.153  7.898       2.361          0.755  17.167  31.728  21.621          39.959
2  load     0.256     962.116   961.859   4.991  4.846       0.063          0.024  9.923   9.545   10.088          9.704
3  pass1    962.116   1170.449  208.333   7.568  11.590      5.145          3.280  27.584  5.747   35.618          7.420
4  pass2    1170.457  1379.049  208.592   7.566  11.613      5.164          3.282  27.625  5.762   35.661          7.439
5  pass3    1379.057  1587.432  208.375   7.568  11.616      5.153          3.288  27.625  5.756   35.658          7.430
6  pass4    1587.441  1795.874  208.433   7.567  11.625      5.175          3.285  27.652  5.764   35.684          7.438
7  tail     1795.874  1848.171  52.297    4.990  4.814       0.036          0.007  9.848   0.515   9.941           0.520
-  windows                      1847.890  6.153  7.897       2.362          1.494  17.906  33.089  21.619          39.950
=  =======  ========  ========  ========  =====  ==========  =============  =====  ======  ======  ==============  ===============

The register loading takes 52% of the run and, with the SRAMs counted, 24%
of the energy (9.70 of 39.96 uJ). With the datapath idle, its 10.09 mW is
nearly all the clock tree that never stops (4.99 mW) and the
flip-flops that it clocks (4.85 mW). Each pass takes 208.3 to 208.6 us and
7.42 to 7.44 uJ, at 35.6 to 35.7 mW. The second pass is 0.26 us longer
because the testbench holds ``wgt_ready`` low now and then in it.

Clock tree
----------

Table 7 gives the cells of the clock tree by level, counted from the clock
port (a cell that the port drives is at level 1), and split into the
ungated tree, the gated tree (every cell below a gate's ``GCLK``) and the
gates themselves. Buffers, inverters and delay cells on clock nets are tree
cells, so the SRAM clock leads are included. The 1,164 cells add up to the
report's clock group.

=======  =======  =====  =====  =====  =====  =====  =====  =======
level    ungated  power  gated  power  gates  power  level  share %
=======  =======  =====  =====  =====  =====  =====  =====  =======
1        2        0.046  0      0.000  0      0.000  0.046  0.8
2        2        0.038  0      0.000  1      0.001  0.038  0.6
3        12       0.236  2      0.000  0      0.000  0.236  3.8
4        37       0.349  8      0.001  0      0.000  0.350  5.7
5        21       0.308  0      0.000  5      0.015  0.323  5.3
6        34       0.519  5      0.059  4      0.008  0.586  9.5
7        166      1.667  28     0.090  0      0.000  1.757  28.6
8        182      1.744  102    0.275  0      0.000  2.019  32.8
9        6        0.061  547    0.736  0      0.000  0.797  12.9
total    462      4.968  692    1.161  10     0.024  6.153  100.0
share %           80.7          18.9          0.4
=======  =======  =====  =====  =====  =====  =====  =====  =======

Against the sign-off
--------------------

As reported, the whole run comes to 17.17 mW, 4.86 mW (22.1%) under the
sign-off's 22.03 mW. With the SRAM accesses counted it comes to 21.62 mW,
0.41 mW (1.9%) under. Two differences in how the power is read make up the
rest, and they nearly cancel in the sign-off's figure.

OpenROAD, on the same activity, DEF and SPEF, gives 21.62 mW (Table 8). Its
clock, combinational and macro groups are within 0.03 mW of the layout
tool's, and the difference of 4.45 mW lies in the flip-flops alone. The
Liberty gives the clock pin of ``sg13g2_sdfrbpq_1`` seven internal power
tables for states of ``D``, ``Q``, ``SCD``, ``SCE`` and ``RESET_B``, and one
without a condition. The layout tool uses the unconditional table only in
the states that no condition names, and OpenROAD adds it in every state, so
that a flip-flop whose data does not change costs twice as much in OpenROAD
(``u_regs.cfg_min_mag[1]``: 2.572 uW in the layout tool, 5.186 uW in
OpenROAD). With the duty of that flip-flop's ``D`` set to 1 while its ``Q``
stays at 0 (``set_power_activity`` after the activity is read), a state that
no condition names, the layout tool gives it 2.614 uW, so it does take the
unconditional table where it applies. By the Liberty's rules
that table is the default for the states that the others leave out, and the
record takes the layout tool's figures.

The sign-off's clock, combinational and macro groups are within 0.01 mW of
OpenROAD's on this activity, and its sequential group is 0.41 mW higher
(12.74 against 12.33 mW). Its figures fit a reading of the flip-flops as
OpenROAD's, 4.84 mW above the layout tool, and of the SRAM clock pins from
independent enables, 4.45 mW under the counted accesses. That the counted
total equals OpenROAD's to 0.003 mW is chance, because the two corrections
lie in different cells.

Table 8, the whole run in mW:

===============================  ===========  ========  ==================  =======================
cells                            layout tool  OpenROAD  sign-off, run 20    layout tool, SRAMs counted
===============================  ===========  ========  ==================  =======================
clock                            6.153        6.153     6.15                6.153
sequential, ungated flip-flops   5.139        8.469                         5.139
sequential, gated flip-flops     2.760        3.861                         2.760
sequential                       7.898        12.330    12.74               7.898
combinational                    2.361        2.388     2.39                2.361
macro                            0.755        0.747     0.76                5.209
total                            17.167       21.618    22.03               21.621
===============================  ===========  ========  ==================  =======================

The 0.41 mW between OpenROAD on this activity and the sign-off was not
traced. The two simulations were not compared pin by pin.

Registers that hold their value
-------------------------------

Table 9 lists the registers of eight or more flip-flops whose outputs change
in fewer than 1% of the cycles in which they are clocked, with their power,
the share of the clock's cycles in which their clock runs, and the changes
per clocked cycle. A register is the flip-flops of one RTL name.

==  ======================================  =====  =====  =========  =========
#   register                                flops  power  clocked %  changes %
==  ======================================  =====  =====  =========  =========
1   u_solver.u_corr_mem.read_data           64     0.173  100.0      0.911
2   u_solver.u_corr_mem.write_data_q        64     0.169  100.0      0.435
3   u_estimate.u_mem.read_data              64     0.169  100.0      0.272
4   u_estimate.u_mem.write_data_q           64     0.168  100.0      0.430
5   u_solver.solved                         64     0.166  100.0      0.001
6   u_capture.u_bank3.write_data_q          32     0.088  100.0      0.934
7   u_capture.u_bank2.write_data_q          32     0.088  100.0      0.934
8   u_capture.u_bank1.write_data_q          32     0.087  100.0      0.922
9   u_renorm.u_nominal_mem.read_data        32     0.087  100.0      0.872
10  u_capture.u_bank0.write_data_q          32     0.087  100.0      0.922
11  u_renorm.wgt_data                       32     0.086  100.0      0.891
12  u_correlator.window_data                32     0.084  100.0      0.346
13  u_regs.window_wdata                     32     0.084  100.0      0.455
14  u_renorm.u_nominal_mem.write_data_q     32     0.084  100.0      0.455
15  u_renorm.skid_data[0]                   32     0.084  100.0      0.009
16  u_renorm.skid_data[1]                   32     0.084  100.0      0.009
17  u_correlator.code_rdata                 32     0.083  100.0      0.008
18  u_regs.cfg_target                       32     0.082  100.0      0.001
19  u_regs.cfg_min_mag                      32     0.082  100.0      0.000
20  u_regs.pass_count                       16     0.041  100.0      0.000
21  u_correlator.g_lane[2].u_lane.result_q  32     0.041  40.6       0.298
22  u_correlator.g_lane[1].u_lane.result_i  32     0.039  40.6       0.240
23  u_correlator.g_lane[0].u_lane.result_i  32     0.038  40.6       0.245
24  u_correlator.g_lane[1].u_lane.result_q  32     0.038  40.6       0.310
25  u_correlator.g_lane[0].u_lane.result_q  32     0.036  40.6       0.298
26  u_correlator.g_lane[2].u_lane.result_i  32     0.036  40.6       0.237
27  u_correlator.window_address             11     0.030  100.0      0.168
28  u_regs.window_addr                      11     0.029  100.0      0.221
29  u_capture.g_port[1].index               10     0.026  100.0      0.370
30  u_capture.g_port[0].index               10     0.026  100.0      0.370
31  u_renorm.u_nominal_mem.address_q        9      0.024  100.0      0.685
32  u_estimate.u_mem.address_q              9      0.024  100.0      0.655
33  u_estimate.fill_address                 9      0.024  100.0      0.051
34  u_renorm.accepted                       9      0.023  100.0      0.205
35  u_renorm.wgt_index                      9      0.023  100.0      0.205
36  u_renorm.sent                           9      0.023  100.0      0.205
37  u_bridge.reg_rdata                      32     0.021  100.0      0.152
38  u_renorm.tag_send                       8      0.021  100.0      0.029
39  u_renorm.tag_valid                      8      0.021  100.0      0.035
40  u_bridge.addr_in                        12     0.008  100.0      0.811
41  u_solver.fit_mean                       34     0.005  5.0        0.709
42  u_solver.word_start_x                   16     0.002  5.0        0.883
43  u_renorm.scale                          24     0.002  2.3        0.202
==  ======================================  =====  =====  =========  =========

Table 10 gathers the registers of Table 9 that hold their value for most of
the workload into groups (power in mW, clocked as the share of the clock's
cycles):

===  =====================================================  ==============  =====  =====  =========
#    registers                                              Table 9 rows    flops  power  clocked %
===  =====================================================  ==============  =====  =====  =========
1    SRAM pin registers of the capture, estimate,           1-4, 6-10, 14,  466    1.248  100.0
     correction and nominal memories (write data, read      31, 32
     data, address)
2    weight output and skid registers of ``u_renorm``       11, 15, 16,     139    0.365  100.0
                                                            34-36, 38, 39
3    ``u_regs`` configuration, pass count and window        13, 18-20, 28   123    0.318  100.0
     registers
4    ``u_correlator`` window and code registers             12, 17, 27      75     0.197  100.0
5    ``u_solver.solved``                                    5               64     0.166  100.0
6    lane results ``result_i`` and ``result_q``             21-26           192    0.228  40.6
===  =====================================================  ==============  =====  =====  =========

The first five groups are clocked in every cycle and change in under 1% of
them. The part of the clock tree that never stops is the ungated tree of
Table 7: 462 cells on levels 1 to 9 with 4.968 mW, 80.7% of the clock group,
which drive the 1,915 ungated flip-flops and the clock pins of the 15 SRAMs.
In the register loading and the tail the clock group takes 4.99 mW, which is
this part alone.

The clock tree stage
--------------------

The same command with ``POWER_STAGE=4_cts`` ran on the clock tree database
of run 19c. The netlist is written from the database and the parasitics are
the placement estimates of ``flow/parasitics.tcl``. The gate-level run
passes the testbench with the same windows. Table 11 sets it beside the
final layout, in mW:

=======================  ========  ==========
figure                   4_cts     6_final
=======================  ========  ==========
clock                    6.272     6.153
sequential               7.867     7.898
combinational            2.268     2.361
macro, reported          0.755     0.755
total, reported          17.162    17.167
total, SRAMs counted     21.615    21.621
OpenROAD, total          21.763    21.618
tree cells, ungated      464       462
ungated tree power       5.065     4.968
=======================  ========  ==========

On the placement estimates the clock group is 0.12 mW above its figure on
the extraction, the combinational group 0.09 mW and the sequential group
0.03 mW under. The two tools estimate the clock nets differently, and
OpenROAD's clock group comes to 6.454 mW there.

Run times
---------

On the final netlist the Verilator build took 207 s on four threads. The
windows ran six at a time on one thread each: the whole run 145 s, the
register loading 40 s, each pass 25 to 28 s and the tail 6 s, because only
the dumped part is slow. The layout tool read all seven windows and wrote
the reports in about 9 s, and OpenROAD the whole run in about 19 s.

Not checked
-----------

- Glitches. The run has no cell delays, so glitch power is left out, as in
  the sign-off.
- Only the typical corner and the functional mode were reported. Scan shift
  was not run.
- The SRAM pins other than the clock keep the report's reading from
  independent duties. They take 0.052 mW in the whole run as reported.
- The activity of the SRAM outputs comes from the kit's behavioural model.
- Each run starts from one random state (seed 1), and no other seed was run.
  The SRAM pin registers have no reset, and that state gives two capture
  banks one write more than the testbench's 2,048.
- Verilator counts a signal that is high when a window opens as one toggle,
  which adds at most one transition to each pin of a window.
- The 0.41 mW between OpenROAD on this activity and the sign-off.
- The analysis is not part of CI.

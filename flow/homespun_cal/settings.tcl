# synthesis
set synth_params {LANES=3}
# The netlist and the layout are built for the 150 MHz grade, and the same
# layout is signed off at 120 MHz too.
set flow_core_period 6.666
# Synthesis aims at this share of the period, so that paths between registers
# are designed to 5.1 ns of logic and wire: (5.1 + 0.33 clock to output +
# 0.32 setup + 0.25 uncertainty) / 6.666 = 0.90. That keeps +0.1 ns after the
# 5% derate, 0.1 ns of local skew and what routing takes.
set synth_period_share 0.90
set synth_units {cal_capture cal_correlator cal_estimate cal_solver cal_renorm cal_sequencer cal_regs cal_reg_bridge}
set macro_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# the kit bars these in logic; scan flops come in after the floorplan and the
# clock gate only by instance
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2
  sg13g2_sdfrbp_* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
}

# outline
# standard-cell area of the synthesized netlist at three lanes, buffers
# included (35,212 cells, 510,392 um2 in synth/cell_counts.rpt less the
# macros), which the outline keeps at 53% together with the macros
set cell_area 510392.0
set macro_area 961660.0
set utilization 0.53
set aspect 1.4
set keepout_share 0.10
set keepout_well_margin 1.0
set margin_x 7.68
set margin_y 7.56
# with die height h, width a h, a keep-out of share k at the die's aspect and
# margins m, the core outside the keep-out is
# a (1 - k) h^2 - (a + 1) (2 - sqrt k) m h + 3 m^2, which is solved for h
set needed [expr {($cell_area + $macro_area) / $utilization}]
set margin [expr {($margin_x + $margin_y) / 2}]
set quadratic [expr {$aspect * (1 - $keepout_share)}]
set linear [expr {($aspect + 1) * (2 - sqrt($keepout_share)) * $margin}]
set constant [expr {3 * $margin * $margin - $needed}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $quadratic * $constant)) / (2 * $quadratic)}]
set die_height [expr {ceil(($die_height - 2 * $margin_y) / 3.78) * 3.78 + 2 * $margin_y}]
set die_width [expr {ceil(($aspect * $die_height - 2 * $margin_x) / 0.48) * 0.48 + 2 * $margin_x}]
set keepout_width [expr {round(sqrt($keepout_share) * $die_width / 0.48) * 0.48}]
set keepout_height [expr {round(sqrt($keepout_share) * $die_height / 3.78) * 3.78}]

# macros
# channels between facing pin edges carry the pin-edge registers and the hold
# buffers of a whole macro edge, backs only need room for the grid
set pin_channel 60.0
set back_channel 20.0
set west_strip 100.0
set broadcast_channel 80.0
set south_strip 200.0
set macro_halo_x 4.0
set macro_halo_y 8.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
# the drop budget is 32 mV (3% of 1.08 V). At 171 mW without activity figures
# (typical corner, 143 mA) over about 690,000 um2 of placed cells, a Metal1
# rail (0.31 ohm/um) takes 0.79 uA/um, so a 100 um span between two straps of
# its net drops i r L^2 / 8 = 0.3 mV, and the via stack that feeds it about
# 0.5 mV; three times the mean density still stays under 3 mV
#
# over a macro, sets of a VDD and a VSS strap on Metal5 repeat every 38 um from
# 12 um above the pin edge (R0) or 14 um above the back (MX), which puts one
# set into the 38.8 um periphery band and every other set into the VDDARRAY!
# band, also on the 64.36 um tall correction memory
set rail_width 0.44
set strap_width 4.0
set strap_pitch 100.0
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 38.0
set macro_strap_offset_r0 12.0
set macro_strap_offset_mx 14.0

# placement
set place_density 0.60
set place_seed 1
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set place_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*}

# the weight port's ready input, fanned out by one level of buffers
set ready_tree_port wgt_ready
set ready_tree_buffer sg13g2_buf_4
set ready_tree_fanout 8

# scan
set chain_count 15
set chain_clock clk_core
set register_chain_clock clk_reg
set synchronizer_first_stages {*.stage1*}
set scan_output_gates *u_scan_out*
set test_controls {scan_en test_mode}

# clock tree
# Leaves aim at a slew of 0.15 ns at the registers, half the skew target,
# against the 0.084 ns that the tree builder takes from the library. That
# adds about 0.03 ns to a flop's clock-to-output at the slow corner and lets
# a buf_2 drive a leaf of seven sinks. The tree is built one load under the
# fanout limit, so every leaf keeps a slot for the clip flags. Every root,
# which behind a clock gate drives a handful of leaves, is a buf_8.
set clock_leaf_sinks 7
set clock_leaf_slew 0.15
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}
# The trunk takes a buf_8 where its load is light and a buf_16 elsewhere. On
# the placement of release 2.1 a trunk of buf_16 alone over leaves of six
# sinks put 220 buf_16 in the tree, 65 of them on the free-running clock, and
# took 0.2 mW more clock power at 120 MHz than on the placement of release
# 2.0. This tree has 27 buf_16 and 252 buf_8, about 1 mW less clock power by
# the estimate, and a latest register 0.12 ns earlier (run 47). The mix
# follows the placement: on that of release 2.0 the same settings put the
# latest register at 2.06 ns (run 47j), and buf_8 in a tree of six-sink
# leaves at 2.11 ns (run 42f1).
set clock_trunk_buffers {sg13g2_buf_8 sg13g2_buf_16}
# The builder's skew bound is 0.12 ns, because the 0.3 ns target is timed
# with the 5% late derate on extracted wires and the bound also steers the
# latest branch. With the 52 spare flip-flops as sinks, a bound of 0.2 ns let
# insertion reach 2.12 ns on the extracted layout, and a trunk of buf_16 alone
# met it for 0.69 mW more clock power (run 32).
set clock_max_skew 0.12
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_max_fanout 8
# The registers' tree hangs one root cell below the clock's root, so that the
# lead taps of the farthest macros can take the root's own net. With the
# registers on that net, the estimate memory reached a lead of 0.87 ns and
# capture banks 0 and 1 0.90 and 0.92 ns on the extracted routes (run 47k).
set register_tree_clock clk_core
set register_tree_root sg13g2_buf_8
# SRAM clock pins lead the registers at their pins, which gains read setup and
# the macros' large input hold at the cost of input setup. At 6.666 ns the
# estimate memory's read-data register needs 6.81 + 0.33 + 0.25 - 6.666 = 0.72 ns
# of lead, and the window of both grades is 0.95 to 1.15 ns. The aim is 0.05 ns
# under its middle, because leads read on placement estimates came out about
# that much shorter than on the extracted layout.
set sram_clock_lead 1.00
set sram_clock_window {0.95 1.15}
set clock_lead_driver sg13g2_buf_8
set clock_lead_offset 40
# a strong cell farther than this from its macro's clock pin gets a repeater
# there, which keeps the pin's slew within 0.2 ns at slow
set clock_lead_repeat_length 300
set clock_lead_repeater sg13g2_buf_8
# The read-data registers of the macros farthest from the clock root are
# clocked one buffer later than their leaves, because no tap reaches the lead
# that their reads need: the estimate memory kept +0.073 ns at a lead of
# 0.959 ns (run 42c1), and capture banks 0 and 1 +0.097 ns at leads of 0.928
# and 0.914 ns once the estimate memory's registers were delayed (run 42d).
set sram_read_delayed {u_estimate.u_mem.read_data* u_capture.u_bank0.read_data* u_capture.u_bank1.read_data*}
set sram_read_delay_cell sg13g2_buf_2
# The slowest delay cell is among the trim cells, because a lead of reference
# bank 5 stayed 0.11 ns over the window on the next slowest in run 36k.
# Its slew at a macro pin stayed within the limit in run 36l.
set clock_lead_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_margin 0.1
# Hold padding keeps at least this much setup slack on the paths that it
# delays. With none, the repair on the global routes turned the input buffer
# of wgt_ready into a delay cell, which took 0.54 ns from the renormalizer's
# worst path at the slow corner (run 25). At 6.666 ns the guard is the setup
# target of +0.1 ns plus the same again for the extraction still to come.
set hold_setup_guard 0.2
# setup on the extracted routes, 0.1 ns over the 150 MHz target of +0.1 ns for
# the difference between the flow's extraction and the sign-off's; the repair
# runs only where the extracted routes miss it
set extracted_setup_margin 0.2
# leaves with room for the clip flags beside the capture writer and the
# estimate write enable, recorded for the change script
set spare_leaf_sites {capture u_capture.* estimate u_estimate.u_mem.write_q*}
set spare_leaf_radius 50

# routing
# SRAM clock leads are trimmed again on the first global routes, whose
# parasitics made the clock delays of run 08 1.09 to 1.21 times (1.15 on
# average) as long as the extraction did at the 15 macros. The aim is the
# middle of the window scaled by 1.15, and a lead within 0.06 ns of it stays.
set sram_clock_trim_aim 1.21
set sram_clock_trim_tolerance 0.06
set route_iterations 64
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# spare cells
# Groups of the plan's mix stand on a grid of 9 by 6 sites at a 250 um pitch,
# centred in the core whatever unit lies there, because a metal-only change
# may join any two points. A site on a macro or its halo moves to the nearest
# free rows, or is dropped if none lies within half a pitch, and a site in the
# keep-out is dropped. Every other site also takes a flip-flop.
set spare_grid {9 6 250.0}
set spare_mix {
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  inv sg13g2_inv_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  a21oi sg13g2_a21oi_1 1
  a22oi sg13g2_a22oi_1 1
  o21ai sg13g2_o21ai_1 1
  delay sg13g2_dlygate4sd3_1 1
  buf4 sg13g2_buf_4 4
  diode sg13g2_antennanp 2
}
set spare_flop_mix {dff sg13g2_sdfrbpq_1 1}
# a spare flip-flop's output stays open to its scan chain only within this
# height band of the cell, centre and half height in um
set spare_flop_access {1.26 0.57}
# The capture pairs' pin channels and the estimate memory's channel hold
# logic that the grid leaves far from any site, so each takes a group at both
# ends, at the channel's height. A channel lies between two macros, one above
# the other, and runs along the wider of them.
set spare_channels {
  capture_port0 *u_capture*u_bank0.* *u_capture*u_bank1.*
  capture_port1 *u_capture*u_bank2.* *u_capture*u_bank3.*
  estimate *u_capture*u_bank1.* *u_estimate*u_mem*
}
# reach from every logic cell, Manhattan; a group is added at the placed
# logic wherever a cell lies beyond the group reach
set spare_group_reach 250.0
set spare_flop_reach 350.0
set spare_flop_pull 60.0
set spare_buffer_reach 350.0
set spare_buffer_minimum 8
# Groups are planned with every gate where it will stand in its group, and
# the gates' reach 1 um short for the buffers that design repair adds after
# them. At 2 um the plan took 51 groups on the placement of run 36c, one
# over the budget, at none a buffer of that repair could fall outside.
set spare_plan_margin 1.0
# the gates and the delay cell of a group fill its middle row of 32 um
set spare_group_row 32.0
# where a cell has too few buffers within reach, a cluster of these
set spare_buffer_mix {buf4 sg13g2_buf_4 4}
# A bus-wide change starts or ends at these registers, so each takes a
# cluster of buffers of its own beside the grid's.
set spare_hot_spots {
  capture_port0 u_capture.g_port\\[0\\].*
  capture_port1 u_capture.g_port\\[1\\].*
  estimate_write u_estimate.u_mem.write_q*
  renorm_output u_renorm.wgt_*
  regs u_regs.access_rdata*
}
set spare_hot_mix {buf4 sg13g2_buf_4 10}
# The capture port 1 cluster stands 60 um below its writer's cells, inside
# the 100 um that its own buffers must keep, so that it also serves the scan
# inputs in the southwest corner; at the writer's median the placement of
# release 2.0 took a buffer cluster of its own there.
set spare_hot_shift {capture_port1 {0 -60}}
set spare_hot_flops {capture_port0 2 capture_port1 2}
set spare_hot_minimum {350.0 20 100.0 10}
# the register file's own cluster by access_rdata, for the read-data terms
set spare_cluster_mix {
  dff sg13g2_sdfrbpq_1 18
  mux2 sg13g2_mux2_1 20
  a22oi sg13g2_a22oi_1 20
  buf4 sg13g2_buf_4 4
}
set spare_cluster_anchor u_regs.access_rdata*
set spare_cluster_radius 50
set spare_cluster_minimum {dff 18 mux2 20 a22oi 20 buf4 4}
set spare_tie_fanout 8
set spare_total {700 1000}
set spare_group_count {40 50}
set spare_flop_maximum 52

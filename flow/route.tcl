source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 4_cts
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the open outputs of the spares are kept clear of wires
source $env(FLOW_DIR)/spares.tcl
guard_spare_outputs

# global routes, then slew, capacitance, setup and hold on their parasitics
global_route -verbose -allow_congestion -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# SRAM clock leads on the global routes
source $env(FLOW_DIR)/clock_trim.tcl
trim_sram_clocks $sram_clock_trim_aim $sram_clock_trim_tolerance $clock_max_fanout $clock_lead_driver \
  $clock_lead_offset $clock_lead_buffers $reports/sram_clock_trim.rpt
if {[remove_idle_tree_cells {clk_core clk_reg} $reports/clock_trim_idle_cells.rpt]} {
  route_again
}

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard

# only the nets that legalization moves are routed again, because a full
# second route redraws the detours across the reference rows on other nets
# than those the repairs were timed on
global_route -start_incremental
puts "spare reach: [pull_into_reach] buffers pulled"
detailed_placement
global_route -end_incremental -verbose

# detailed routes, antenna diodes where the router could not jump
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -droute_end_iter $route_iterations
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $reports/route_antennas.rpt

# fill, no decaps because they break Metal1 spacing
filler_placement $fill_cells
check_placement
write_stage 5_route

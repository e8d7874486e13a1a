source $env(FLOW_DIR)/setup.tcl
read_stage 2_floorplan
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, then chains stitched by the places it found
global_placement -timing_driven -density $place_density -random_seed $place_seed
source $env(FLOW_DIR)/scan.tcl
stitch_scan_chains $chain_count $chain_clock $register_chain_clock $synchronizer_first_stages $scan_output_gates \
  $reports/scan_chains.rpt

# a buffer at every port, which sign-off asks for between pin and logic
buffer_ports -inputs -outputs

# again with the chains, then buffer trees for scan_en and long nets
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# Spares go in where the placed logic lies, once it no longer moves, so that
# they take no room that the logic would have used, and before design repair,
# so that the reset tree and the ties are built with their pins as loads.
# Their flip-flops join the nearest chains. They stand on legal sites and
# are FIRM, so detailed placement moves the logic around them.
source $env(FLOW_DIR)/spares.tcl
insert_spares $chain_clock $reports/spares.rpt
chain_spare_flops $chain_clock $scan_output_gates $reports/scan_chains.rpt
estimate_parasitics -placement

# the test controls are constants in both modes, and repair leaves constant
# nets alone, so their slew is only repaired with the constants lifted; the
# next stage reads them back with the constraints
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports $test_controls]
}
repair_design
hold_spares 1
source $env(FLOW_DIR)/ready_tree.tcl

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -corner slow > $reports/global_place_setup.rpt
report_tns -digits 3 > $reports/global_place_summary.rpt
report_wns -digits 3 >> $reports/global_place_summary.rpt
report_worst_slack -min -digits 3 >> $reports/global_place_summary.rpt
write_verilog $results/3_1_global_place.v
write_stage 3_1_global_place

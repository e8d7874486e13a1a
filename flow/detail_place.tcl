source $env(FLOW_DIR)/setup.tcl
read_stage 3_1_global_place
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
source $env(FLOW_DIR)/spares.tcl
puts "spare reach: [pull_into_reach] buffers pulled"
detailed_placement
check_placement -verbose

# spares never move again
set_spare_status LOCKED

estimate_parasitics -placement
set timing_tag place
source $env(FLOW_DIR)/timing.tcl
write_verilog $results/3_2_detail_place.v
write_stage 3_2_detail_place

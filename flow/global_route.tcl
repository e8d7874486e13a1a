source $env(FLOW_DIR)/setup.tcl
read_stage 3_2_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# congestion and timing on global routes, ideal clocks
global_route -verbose -allow_congestion -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
set timing_tag groute
source $env(FLOW_DIR)/timing.tcl

source $env(FLOW_DIR)/setup.tcl
read_def $env(FLOW_ROUTE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

# only the changed nets are regular nets here, every other net is held as special wires
global_route -allow_congestion
detailed_route -output_drc $reports/eco2_route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -droute_end_iter $route_iterations
write_def $env(FLOW_ROUTE_OUT)

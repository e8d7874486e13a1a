source $env(FLOW_DIR)/setup.tcl
read_stage 3_2_detail_place
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# leaves of at most six sinks everywhere, which also leaves free slots beside
# the capture writer and the estimate write enable for later flags; the tree
# is built one load under the fanout limit so that every net has room for a
# macro clock pin moved up to it
set_max_fanout [expr {$clock_max_fanout - 1}] [current_design]
source $env(FLOW_DIR)/spares.tcl
free_spare_flops
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -max_skew $clock_max_skew \
  -max_slew $clock_leaf_slew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -tree_buf $clock_trunk_buffers -sink_clustering_buffer $clock_leaf_buffers
hold_spares 1
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_cts > $reports/cts.rpt

source $env(FLOW_DIR)/clock.tcl

# the registers' tree one cell below the root, whose net the lead taps take
set block [ord::get_db_block]
set root [[lindex [[[$block findBTerm $register_tree_clock] getNet] getITerms] 0] getInst]
set loads {}
foreach iterm [[[$root findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
lassign [$root getLocation] x y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell $register_tree_root -load_pins $loads -location [list [expr {$x / double($dbu)}] \
  [expr {$y / double($dbu)}]] -buffer_name clkbuf_registers_$register_tree_clock -net_name clknet_registers_$register_tree_clock
lead_sram_clocks $sram_clock_lead $sram_clock_window $clock_max_fanout $clock_lead_driver \
  $clock_lead_offset $clock_lead_buffers $reports/sram_clock_lead.rpt
delay_read_registers $sram_read_delayed $sram_read_delay_cell $reports/sram_read_delay.rpt
remove_idle_tree_cells {clk_core clk_reg} $reports/clock_idle_cells.rpt
clock_net_fanouts {clk_core clk_reg} $reports/clock_fanout.rpt $clock_max_fanout
set_max_fanout $clock_max_fanout [current_design]
record_free_leaves $spare_leaf_sites $spare_leaf_radius $clock_max_fanout $reports/spare_leaves.rpt

# Port budgets count from the mean clock arrival, which the constraints find
# only on a built tree. Read before it, they put every input at zero latency
# against propagated registers, and the hold repair padded the inputs for that
# (five delay cells on wgt_ready in run 25).
set ::clock_tree_built 1
read_sdc -mode func $env(FLOW_SDC)
read_sdc -mode shift $env(FLOW_SDC_SHIFT)
set_mode func

detailed_placement
estimate_parasitics -placement

# hold, with margin on the macro inputs
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
detailed_placement
estimate_parasitics -placement
set timing_tag cts
source $env(FLOW_DIR)/timing.tcl
write_stage 4_cts

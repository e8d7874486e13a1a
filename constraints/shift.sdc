# clocks
if {![info exists ::CORE_PERIOD]} {
    if {[info exists ::env(CORE_PERIOD)]} {
        set ::CORE_PERIOD $::env(CORE_PERIOD)
    } else {
        set ::CORE_PERIOD 8.333
    }
}
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 1.0 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift with the reset synchronizers and clock gates bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# tester budget, a quarter of the shift period on every synchronous port
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {cap?_tdata* cap?_tvalid cap?_tlast cap?_tuser wgt_ready}] $core_scan_inputs]
set core_outputs [concat [get_ports {cap?_tready wgt_data* wgt_index* wgt_valid}] $core_scan_outputs]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq scan_out[15]}]

set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$reg_edge -max 10.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 10.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

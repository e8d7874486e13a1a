# clocks
# the speed grade sets CORE_PERIOD in the mode's variables (6.666 ns at 150 MHz)
if {![info exists ::CORE_PERIOD]} {
    if {[info exists ::env(CORE_PERIOD)]} {
        set ::CORE_PERIOD $::env(CORE_PERIOD)
    } else {
        set ::CORE_PERIOD 8.333
    }
}
create_clock -name clk_core -period $::CORE_PERIOD [get_ports clk_core]
create_clock -name clk_reg -period 33.333 [get_ports clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode holds scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan inputs are idle here, but the scan flops' data checks do not depend on the scan enable
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# capture streams
set capture_inputs [get_ports {cap?_tdata* cap?_tvalid cap?_tlast cap?_tuser}]
set_input_delay {*}$core_edge -max 3.3 $capture_inputs
set_input_delay {*}$core_edge -min 0.0 $capture_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports cap?_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cap?_tready]

# weight port
set_input_delay {*}$core_edge -max 4.2 [get_ports wgt_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports wgt_ready]
set weight_outputs [get_ports {wgt_data* wgt_index* wgt_valid}]
set_output_delay {*}$core_edge -max 4.2 $weight_outputs
set_output_delay {*}$core_edge -min 0.0 $weight_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$reg_edge -max 15.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 15.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

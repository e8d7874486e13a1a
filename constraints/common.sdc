# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {cap?_tready reg_ack reg_rdata* reg_irq scan_out*}]
set_load 0.020 [get_ports {wgt_data* wgt_index* wgt_valid}]
set_max_fanout 8 [current_design]

# crossing bounds are one core period of the speed grade

# raw resets only clear their own synchronizers in func, which resynchronize the release,
# and reach every flip-flop through the bypass in shift, where the tester holds them released
set_max_delay $::CORE_PERIOD -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# register crossing
# the bridge is a kept module in synthesis and flat in the layout, so its registers are found at any depth
set request_sync [get_pins -hierarchical *u_req_sync.stage1*/D]
set acknowledge_sync [get_pins -hierarchical *u_ack_sync.stage1*/D]
set interrupt_sync [get_pins -hierarchical *u_irq_sync.stage1*/D]
set core_reset_hold [get_pins -hierarchical *u_core_reset_hold.stage*/RESET_B]
set reset_echo_sync [get_pins -hierarchical *u_reset_echo_sync.stage1*/D]
set held_request [get_cells -hierarchical {*held_write* *held_addr* *held_wdata*}]
set held_response [get_cells -hierarchical *held_rdata*]

# the request level only needs its delay bounded, since a two-flop synchronizer samples it
set_max_delay $::CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_reg] -to $request_sync
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync

# held address, data and direction are read two core cycles after the request is synchronized
set_max_delay $::CORE_PERIOD -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
set_false_path -hold -from $held_request -to [get_clocks clk_core]

# the acknowledge level returns through a two-flop synchronizer in the register clock
set_max_delay $::CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync

# the synchronized core reset clears a reset synchronizer in the register clock, which holds it
# over two register edges and resynchronizes the release, and a two-flop synchronizer follows
set_max_delay $::CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_core] -to $core_reset_hold
set_false_path -hold -from [get_clocks clk_core] -to $core_reset_hold

# the register clock's view of the core reset returns through a two-flop synchronizer
set_max_delay $::CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_reg] -to $reset_echo_sync
set_false_path -hold -from [get_clocks clk_reg] -to $reset_echo_sync

# held read data is sampled two register cycles after the acknowledge is synchronized
set_max_delay $::CORE_PERIOD -ignore_clock_latency -from $held_response -to [get_clocks clk_reg]
set_false_path -hold -from $held_response -to [get_clocks clk_reg]

# the interrupt level is a status bit resynchronized by a two-flop synchronizer
set_max_delay $::CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_core] -to $interrupt_sync
set_false_path -hold -from [get_clocks clk_core] -to $interrupt_sync

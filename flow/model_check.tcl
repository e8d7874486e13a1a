# port slacks of the flat block, or of its timing model in a top of its own
source $env(FLOW_DIR)/$env(FLOW_BLOCK)/settings.tcl
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
  slow    {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $env(CHECK_CORNER)] cell_view sram_view
# cells by the platform's Liberty, as the sign-off reads them
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib

if {$env(CHECK_SIDE) eq "block"} {
  foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_view.lib
  }
  read_verilog $env(CHECK_NETLIST)
  link_design $env(FLOW_BLOCK)
  read_spef $env(CHECK_SPEF)
} else {
  # The model's delays carry no derate, so the SDC's derates apply to them at
  # the top as to any cell; its setup and hold checks already hold them.
  read_liberty $env(CHECK_LIBERTY)
  read_verilog $env(CHECK_TOP)
  link_design $env(CHECK_TOP_NAME)
}
read_sdc $env(CHECK_SDC)

# worst slack of the paths that start or end at a port; "none" where none is timed
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  format %.4f [get_property [lindex $ends 0] slack]
}

set out [open $env(CHECK_OUT) w]
foreach port [lsort [lmap object [all_inputs] { get_full_name $object }]] {
  if {$port in {clk_core clk_reg}} {
    continue
  }
  puts $out "$port input [worst max -from [get_ports $port]] [worst min -from [get_ports $port]]"
}
foreach port [lsort [lmap object [all_outputs] { get_full_name $object }]] {
  puts $out "$port output [worst max -to [get_ports $port]] [worst min -to [get_ports $port]]"
}
close $out

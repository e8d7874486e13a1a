set top $env(FLOW_BLOCK)
set out $env(SYNTH_OUT)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
source $env(FLOW_DIR)/$top/settings.tcl
set ::CORE_PERIOD $flow_core_period

set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner, macros last
# cells by the platform's Liberty, which layout and sign-off read
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set_dont_use $dont_use

# wires from the technology, not the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# registers as written, for the sign-off register check
set_register_policy keep
set_keep_registers

set_keep_hierarchy -in_place {*}$synth_units
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8

set params {}
foreach assignment $synth_params {
  lappend params -parameter $assignment
}
read_rtl -top $top {*}$params {*}$env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# instantiated clock gates and scan output gates stay, also where always enabled or tied
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical $scan_output_gates]

set_layout_estimate -figures [list aim $synth_period_share]
synthesize -effort medium -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt

# cells by unit, buffers and inverters apart
set units [dict create total {logic 0 buffer 0 macro 0 area 0.0}]
foreach cell [get_cells -hierarchical *] {
  regexp {^([^/.]+)} [get_full_name $cell] -> unit
  if {![string match u_* $unit]} {
    set unit top
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {logic 0 buffer 0 macro 0 area 0.0}
  }
  set kind logic
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  }
  foreach key [list $unit total] {
    dict set units $key $kind [expr {[dict get $units $key $kind] + 1}]
    dict set units $key area [expr {[dict get $units $key area] + [get_property $cell area]}]
  }
}
set report [open $out/cell_counts.rpt w]
puts $report [format "%-14s %8s %8s %7s %12s" unit cells buffers macros area_um2]
foreach unit [concat [lsort [dict keys [dict remove $units total]]] total] {
  set row [dict get $units $unit]
  puts $report [format "%-14s %8d %8d %7d %12.0f" $unit [dict get $row logic] [dict get $row buffer] \
    [dict get $row macro] [dict get $row area]]
}
close $report

write_netlist -flat -paths $out/$top.v

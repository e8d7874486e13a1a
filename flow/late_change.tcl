source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 6_final
read_extraction $results/6_final.spef
set report [open $reports/late_change.rpt w]

proc path_slack {delay corner args} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    error "no $delay path at $corner for $args"
  }
  return [get_property [lindex $ends 0] slack]
}

# estimate macro write enables, the pins that the clip gate goes in front of
set macro u_estimate.u_mem.u_sram
puts $report "slack at the estimate macro's write-enable pins, functional mode"
puts $report [format "%-8s %-8s %8s %8s" pin corner setup hold]
foreach pin {A_WEN A_MEN} {
  foreach corner {slow typical fast} {
    set late [path_slack max $corner -to [get_pins $macro/$pin]]
    set early [path_slack min $corner -to [get_pins $macro/$pin]]
    puts $report [format "%-8s %-8s %8.3f %8.3f" $pin $corner $late $early]
  }
}
puts $report ""

# free sinks on the leaves recorded for the new flags
puts $report "free sinks on the recorded spare leaves"
puts $report [format "%-8s %-32s %6s %5s  %s" site leaf sinks free kind]
set leaves [open $reports/spare_leaves.rpt]
gets $leaves
set total_free 0
while {[gets $leaves line] >= 0} {
  lassign $line site leaf
  if {[string match *: $site]} {
    continue
  }
  set net [[ord::get_db_block] findNet $leaf]
  if {$net eq "NULL"} {
    puts $report "$site $leaf missing"
    continue
  }
  set sinks [llength [$net getITerms]]
  incr sinks -1
  set free [expr {$clock_max_fanout - $sinks}]
  set kind leaf
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {![$iterm isOutputSignal] && ($cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate])} {
      set kind tree
    }
  }
  if {$kind eq "leaf"} {
    incr total_free $free
  }
  puts $report [format "%-8s %-32s %6d %5d  %s" $site $leaf $sinks $free $kind]
}
close $leaves
puts $report "free sinks on leaves that drive registers alone $total_free"
puts $report ""

# the solver's long angle-to-address chain
set from [get_cells u_solver.fit_theta*]
set to [get_cells u_solver.word_start_x*]
puts $report "u_solver.fit_theta to u_solver.word_start_x, slow corner"
puts $report "worst setup slack [format %.3f [path_slack max slow -from $from -to $to]] from fit_theta to word_start_x"
puts $report "worst setup slack of the design [format %.3f [worst_slack -max -corner slow]]"
close $report
report_checks -path_delay max -corner slow -through [get_pins -of_objects $from -filter direction==output] \
  -to $to -digits 3 -fields {fanout} > $reports/late_change_solver_path.rpt
foreach pin {A_WEN A_MEN} {
  report_checks -path_delay max -corner slow -to [get_pins $macro/$pin] -digits 3 >> $reports/late_change_paths.rpt
  report_checks -path_delay min -corner fast -to [get_pins $macro/$pin] -digits 3 >> $reports/late_change_paths.rpt
}

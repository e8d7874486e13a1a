# setup at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $reports/${timing_tag}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/${timing_tag}_hold_fast.rpt
set summary [open $reports/${timing_tag}_timing.rpt w]
puts $summary "setup_wns_slow [format %.3f [worst_slack -max -corner slow]]"
puts $summary "setup_tns_slow [format %.3f [total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_fast [format %.3f [worst_slack -min -corner fast]]"
puts $summary "hold_tns_fast [format %.3f [total_negative_slack -min -corner fast]]"
puts $summary "shift_hold_wns_fast [format %.3f [worst_slack -min -scene shift_fast]]"
puts $summary "shift_setup_wns_slow [format %.3f [worst_slack -max -scene shift_slow]]"
close $summary

# worst setup ends by unit, with the worst path of each
report_checks -path_delay max -corner slow -format end -group_path_count 100000 \
  -endpoint_path_count 1 -digits 3 > $reports/${timing_tag}_setup_ends_slow.rpt
set units [dict create]
set ends [open $reports/${timing_tag}_setup_ends_slow.rpt]
while {[gets $ends line] >= 0} {
  if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> end required arrival slack]} {
    continue
  }
  set unit top
  regexp {^(u_[^./]+)} $end -> unit
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create worst $slack end $end failing 0 tns 0.0]
  }
  if {$slack < [dict get $units $unit worst]} {
    dict set units $unit worst $slack
    dict set units $unit end $end
  }
  if {$slack < 0} {
    dict set units $unit failing [expr {[dict get $units $unit failing] + 1}]
    dict set units $unit tns [expr {[dict get $units $unit tns] + $slack}]
  }
}
close $ends
set by_unit [open $reports/${timing_tag}_setup_by_unit.rpt w]
puts $by_unit [format "%-14s %8s %8s %6s  %s" unit wns tns ends worst_end]
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $by_unit [format "%-14s %8.3f %8.3f %6d  %s" $unit [dict get $row worst] [dict get $row tns] \
    [dict get $row failing] [dict get $row end]]
}
close $by_unit
file delete $reports/${timing_tag}_setup_paths_by_unit.rpt
foreach unit [lsort [dict keys $units]] {
  report_checks -path_delay max -corner slow -to [dict get $units $unit end] -fields {fanout} \
    -digits 3 >> $reports/${timing_tag}_setup_paths_by_unit.rpt
}
report_design_area > $reports/${timing_tag}_area.rpt

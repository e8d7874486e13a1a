# Every failing setup end of a signed-off layout at another core period, from
# the sign-off's own database, parasitics and Liberty list, in one session a
# corner. The core period comes from CORE_PERIOD, as in the sign-off's modes.
set signoff $env(GRADE_SIGNOFF)
set corner $env(GRADE_CORNER)
set libs [exec sed -n {s/^set ::so::libs \[list \(.*\)\]$/\1/p} $signoff/timing/func/$corner/sta.tcl]
if {![llength $libs]} {
  error "no Liberty list in $signoff/timing/func/$corner/sta.tcl"
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
sta::set_recovery_removal_checks_enabled 1
source $env(GRADE_SDC)

report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0 \
  -fields {input_pins fanout cap slew} -format full_clock_expanded -digits 3 > $env(GRADE_REPORT)

source $env(FLOW_DIR)/setup.tcl
read_stage 3_2_detail_place

check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

# every supply pin on its net, and every net reaching its pins
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "checks done"

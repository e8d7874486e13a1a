source $env(FLOW_DIR)/setup.tcl
set start $env(FLOW_ECO_START)
set ::clock_tree_built 1
read_def $results/6_eco2_spliced.def
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set db_block [ord::get_db_block]

# the router's own rule check and the antenna check of the spliced wires
detailed_route -check_only -output_drc $reports/eco2_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas -report_file $reports/eco2_antennas.rpt
source $env(FLOW_DIR)/min_area.tcl
close_min_area $reports/eco2_final_drc.rpt

write_stage 6_final
write_verilog $results/6_final.v

# extracted from the DEF and scaled by corner, as the base's finish stage does
file delete $results/6_final.spef
exec env EXTRACT_DEF=$results/6_final.def EXTRACT_SPEF=$results/6_final.spef \
  openroad -no_splash -no_init -exit $env(FLOW_DIR)/extract.tcl > $results/logs/6_extract.log 2>@1
read_extraction $results/6_final.spef

set timing_tag eco2
source $env(FLOW_DIR)/timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco2_limits.rpt

proc pin_slack {pin delay scene} {
  set path [lindex [find_timing_paths -to [get_pins -quiet $pin] -path_delay $delay -scene $scene] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# the worst new path of each scene, to the input pins on the nets of the change
set pins {}
set file [open $reports/eco2_rerouted_nets.rpt]
foreach name [split [string trim [read $file]] \n] {
  set net [$db_block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$db_block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name in the revision"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE CLK}} {
      lappend pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
}
close $file
set out [open $reports/eco2_new_paths.rpt w]
puts $out [format "%-10s %-6s %9s  %s" scene check slack end]
foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
  set worst [list 1e9 none]
  foreach pin [lsort -unique $pins] {
    set slack [pin_slack $pin $delay $scene]
    if {$slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  puts $out [format "%-10s %-6s %9.3f  %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] {*}$worst]
}
close $out

# the SCD pin that a scan net reaches through buffers, inverters and delay cells, or "" where
# it reaches a scan output gate
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc next_scan_pin {net} {
  set nets [list $net]
  set found ""
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        set found $iterm
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend nets [[output_of [$iterm getInst]] getNet]
      } elseif {$pin eq "B" && [string match $::scan_output_gates [[$iterm getInst] getName]]} {
        return ""
      }
    }
  }
  return $found
}

# chains of the revision, traced from their scan inputs
set chains [open $start/reports/scan_chains.rpt]
gets $chains
set out [open $reports/scan_chains.rpt w]
puts $out [format "%-6s %-10s %7s  %s" chain clock length last]
while {[gets $chains line] >= 0} {
  lassign $line chain clock
  set net [[$db_block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  while {[set pin [next_scan_pin $net]] ne "" && $length < 100000} {
    incr length
    set last [$pin getInst]
    set net [[$last findITerm Q] getNet]
  }
  puts $out [format "%-6d %-10s %7d  %s" $chain $clock $length [$last getName]]
}
close $out
close $chains

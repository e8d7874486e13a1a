source $env(FLOW_DIR)/setup.tcl
read_def $env(FLOW_ROUTE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set db_block [ord::get_db_block]

# Only the changed nets are regular nets here, every other net is held as special wires.
# Antenna violations are cured by bridges alone, because a diode the router adds is a cell.
global_route -allow_congestion
detailed_route -output_drc $reports/eco2_route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -droute_end_iter $route_iterations -bridge_antennas

proc antenna_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [check_antennas -net [$net getName]] > 0} {
      lappend found $net
    }
  }
  return $found
}

# A net that bridges leave over the antenna ratio takes the free spare diode nearest one of
# its gates, and the router completes it again.
set out [open $reports/eco2_antenna_diodes.rpt w]
puts $out [format "%-40s %-24s %8s" net diode um]
set violating [antenna_nets]
foreach net $violating {
  set best ""
  set distance 1e18
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    foreach inst [$db_block getInsts] {
      if {![string match spare_*_diode_* [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
        continue
      }
      lassign [$inst getLocation] diode_x diode_y
      if {abs($diode_x - $x) + abs($diode_y - $y) < $distance} {
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        set best $inst
      }
    }
  }
  if {$best eq ""} {
    puts $out [format "%-40s %-24s %8s" [$net getName] none -]
    continue
  }
  $best setDoNotTouch 0
  [$best findITerm A] connect $net
  $best setDoNotTouch 1
  puts $out [format "%-40s %-24s %8.1f" [$net getName] [$best getName] [expr {$distance / 1000.0}]]
}
if {[llength $violating]} {
  detailed_route -output_drc $reports/eco2_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -droute_end_iter $route_iterations -bridge_antennas
}
puts $out "antenna violations after the diodes: [llength [antenna_nets]]"
close $out
write_def $env(FLOW_ROUTE_OUT)

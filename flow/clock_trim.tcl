source $env(FLOW_DIR)/clock.tcl

# fresh global routes, with every cell legal
proc route_again {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc routed_lead {macro flops} {
  route_again
  return [lead_now $macro $flops]
}

proc cell_at {iterm prefix} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match ${prefix}_* [$inst getName]]} {
    return ""
  }
  return $inst
}

# tree nets one and two levels below a net, with room for one more load,
# nearest to the pin first
proc lower_nets {clock_pin net max_fanout count} {
  set found {}
  set level [list $net]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach upper $level {
      foreach load [$upper getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || ![string match clkbuf* [$inst getName]]} {
          continue
        }
        set lower [[output_of $inst] getNet]
        lappend next $lower
        if {[llength [$lower getITerms]] - 1 < $max_fanout} {
          lappend found [list [pin_distance $clock_pin $lower] $lower]
        }
      }
    }
    set level $next
  }
  return [lmap pair [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $pair 1}]
}

# The lead cells of a macro come off and the pin goes back on the net that
# fed them. That net is tried with the strong cell and every trim cell, and a
# pin that sat on its leaf tries the trim cells alone. A lead that is too short
# then tries the nets above, and one that is too long the nets below.
proc trim_macro {macro flops before aim tolerance max_fanout driver_cell offset trim_cells} {
  set clock_pin [$macro findITerm A_CLK]
  set trim [cell_at $clock_pin lead]
  if {$trim ne "" && [string match lead_tap_* [$trim getName]]} {
    set trim ""
  }
  if {$trim ne ""} {
    remove_lead_cell $macro $trim
  }
  # a strong cell that drives other macros too stays, and the pin stays on it
  set tap [cell_at $clock_pin lead_tap]
  if {$tap ne "" && [llength [[$clock_pin getNet] getITerms]] <= 2} {
    remove_lead_cell $macro $tap
  }
  set home [$clock_pin getNet]

  set nets {}
  set candidates {}
  if {$tap eq ""} {
    foreach trim_cell [concat {{}} $trim_cells] {
      lappend candidates [list "" $trim_cell]
    }
  } else {
    lappend nets $home
  }
  if {$before < $aim} {
    lappend nets {*}[tree_nets $clock_pin $max_fanout]
  } else {
    lappend nets {*}[lower_nets $clock_pin $home $max_fanout 4]
  }
  # a macro on a strong cell that others share keeps a trim cell of its own,
  # so that a later trim never resizes the shared cell
  foreach net $nets {
    set shared [string match lead_tap_* [[[driver_of $net] getInst] getName]]
    foreach trim_cell [expr {$shared ? $trim_cells : [concat {{}} $trim_cells]}] {
      lappend candidates [list $net $trim_cell]
    }
  }

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set dbu [[ord::get_db_block] getDefUnits]
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set best {}
  foreach candidate $candidates {
    lassign $candidate net trim_cell
    set cells {}
    if {$net ne ""} {
      set cells [tap_net $macro $net $driver_cell $trim_cell $offset]
    } elseif {$trim_cell ne ""} {
      set cells [list [insert_lead_cell $macro $trim_cell lead $pin_x $pin_y]]
    }
    set achieved [routed_lead $macro $flops]
    if {$net ne ""} {
      untap_net $macro $cells $home
    } elseif {$trim_cell ne ""} {
      remove_lead_cell $macro [lindex $cells 0]
    }
    if {![llength $best] || abs($achieved - $aim) < abs([lindex $best 0] - $aim)} {
      set best [list $achieved $net $trim_cell]
    }
    if {abs($achieved - $aim) <= $tolerance / 2} {
      break
    }
  }

  lassign $best achieved net trim_cell
  if {$net ne ""} {
    tap_net $macro $net $driver_cell $trim_cell $offset
    return "[$net getName] through $driver_cell [expr {$trim_cell eq "" ? "" : "and $trim_cell"}]"
  }
  if {$trim_cell ne ""} {
    insert_lead_cell $macro $trim_cell lead $pin_x $pin_y
    return "leaf through $trim_cell"
  }
  return leaf
}

# Every macro whose lead on the global routes lies more than the tolerance
# from the aim gets new lead cells. A tap moves the registers of other macros
# too, so a second pass takes those that it pushed out, and every lead is read
# again at the end.
proc trim_sram_clocks {aim tolerance max_fanout driver_cell offset trim_cells report} {
  set db_block [ord::get_db_block]
  set out [open $report w]
  set macros {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set trimmed 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    puts $out [format "pass %d\n%-40s %6s %8s %8s  %s" $pass macro flops before after way]
    foreach macro $macros {
      set flops [pin_registers $macro]
      if {![llength $flops]} {
        error "no registers at the pins of [$macro getName]"
      }
      set before [lead_now $macro $flops]
      if {abs($before - $aim) <= $tolerance} {
        puts $out [format "%-40s %6d %8.3f %8s  %s" [$macro getName] [llength $flops] $before - kept]
        continue
      }
      set way [trim_macro $macro $flops $before $aim $tolerance $max_fanout $driver_cell $offset $trim_cells]
      set after [routed_lead $macro $flops]
      puts $out [format "%-40s %6d %8.3f %8.3f  %s" [$macro getName] [llength $flops] $before $after $way]
      incr trimmed
    }
  }

  foreach line [strengthen_tapped_drivers $driver_cell] {
    puts $out $line
  }

  set misses 0
  route_again
  foreach macro $macros {
    set lead [lead_now $macro [pin_registers $macro]]
    puts $out [format "lead %-40s %8.3f" [$macro getName] $lead]
    if {abs($lead - $aim) > $tolerance} {
      incr misses
    }
  }
  puts $out "trims made: $trimmed, leads outside $aim +- $tolerance ns: $misses"
  close $out
}

# Pin properties give the worst over every scene of the session, so a clock
# pin is read on its rising edge alone; the falling edge of the 40 ns shift
# clock would otherwise come last at every pin.
proc pin_arrival {iterm} {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# registers behind the macro's address, data and enable pins and those that
# take its read data, through buffers, inverters and delay cells, the same
# set that the clock report of the routed design measures the lead against
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  return [expr {![get_property $cell is_clock_gate] && [get_property $cell is_sequential]}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)\w*_} [[$inst getMaster] getName]]
}

proc pin_registers {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set base [lindex [split [[$iterm getMTerm] getName] {[}] 0]
    if {$base eq "A_DOUT"} {
      set nets [list [$iterm getNet]]
      while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[is_register $inst]} {
            lappend flops $inst
          } elseif {[is_repeater $inst]} {
            lappend nets [[output_of $inst] getNet]
          }
        }
      }
    } elseif {$base in {A_ADDR A_DIN A_MEN A_WEN A_REN}} {
      set net [$iterm getNet]
      for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
          lappend flops $inst
          break
        }
        if {![is_repeater $inst]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return [lsort -unique $flops]
}

# nets up the clock tree from a pin, each with room for one more load
proc tree_nets {clock_pin max_fanout} {
  set nets {}
  set net [$clock_pin getNet]
  for {set level 0} {$level < 12} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[driver_of $net] ne "" && [llength [$net getITerms]] - 1 < $max_fanout} {
      lappend nets $net
    }
  }
  return $nets
}

# the outputs of the strong cells that earlier macros tapped, with room
proc lead_tap_nets {max_fanout} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match lead_tap_* [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      if {[llength [$net getITerms]] - 1 < $max_fanout} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# a new cell between the net at a macro clock pin and the pin, placed at the
# given point
proc insert_lead_cell {macro cell prefix x y} {
  set name [string map {. _ / _ \\ {} [ {} ] {}} [$macro getName]]
  set created [insert_buffer -buffer_cell $cell -load_pins [list "[$macro getName]/A_CLK"] \
    -location [list $x $y] -buffer_name ${prefix}_$name -net_name ${prefix}_${name}_clk]
  return [[ord::get_db_block] findInst [get_full_name $created]]
}

proc remove_lead_cell {macro cell} {
  set clock_pin [$macro findITerm A_CLK]
  set net [[$cell findITerm A] getNet]
  set new_net [$clock_pin getNet]
  odb::dbInst_destroy $cell
  $clock_pin disconnect
  odb::dbNet_destroy $new_net
  $clock_pin connect $net
}

# A tapped net only gains the input of a strong cell, which drives the long
# wire to the macro, and a trim cell at the pin sets the lead. A macro pin
# wired straight to an upper net slowed every register below it, and a weak
# cell on a long wire left the pin over its slew limit. The strong cells of
# one net are set off from its driver towards their macros, because a stack of
# them at the driver made the router detour the signal nets nearby.
# The strong cell of an earlier macro may drive a later one too, through
# the later one's own trim cell, so that the tree nets near the root, which
# have room for one more load each, serve every macro that needs a long lead.
# Without this the reference banks 5 to 7 and the nominal-weight memory of
# run 36f found only late nets and stayed 0.1 to 0.2 ns under the window.
# A strong cell far from its macro gets a repeater at the pin, because in
# run 42a a buf_16 at the south edge drove 850 um to the estimate memory and
# its clock pin saw a slew of 0.74 ns, which made the read 0.5 ns slower.
proc tap_net {macro net driver_cell trim_cell offset} {
  set dbu [[ord::get_db_block] getDefUnits]
  set clock_pin [$macro findITerm A_CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  lassign [[[driver_of $net] getInst] getLocation] x y
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set shared [string match lead_tap_* [[[driver_of $net] getInst] getName]]
  set reach [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu) - ($shared ? 0 : $offset)}]
  if {$trim_cell eq "" && $reach > $::clock_lead_repeat_length} {
    set trim_cell $::clock_lead_repeater
  }
  if {$shared} {
    if {$trim_cell eq ""} {
      return {}
    }
    return [list [insert_lead_cell $macro $trim_cell lead [expr {$pin_x / double($dbu)}] \
      [expr {$pin_y / double($dbu)}]]]
  }
  set length [expr {max(hypot($pin_x - $x, $pin_y - $y), 1.0)}]
  set step [expr {min($offset * $dbu, $length) / $length}]
  set x [expr {($x + $step * ($pin_x - $x)) / double($dbu)}]
  set y [expr {($y + $step * ($pin_y - $y)) / double($dbu)}]
  set cells [list [insert_lead_cell $macro $driver_cell lead_tap $x $y]]
  if {$trim_cell ne ""} {
    lappend cells [insert_lead_cell $macro $trim_cell lead [expr {$pin_x / double($dbu)}] \
      [expr {$pin_y / double($dbu)}]]
  }
  return $cells
}

proc untap_net {macro cells home} {
  set clock_pin [$macro findITerm A_CLK]
  foreach cell [lreverse $cells] {
    remove_lead_cell $macro $cell
  }
  $clock_pin disconnect
  $clock_pin connect $home
}

proc lead_of {macro flops} {
  estimate_parasitics -placement
  return [lead_now $macro $flops]
}

# lead on the parasitics at hand, with the late derate of the constraints
proc lead_now {macro flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [pin_arrival [$flop findITerm CLK]]}]
  }
  set mean [expr {$sum / [llength $flops]}]
  return [expr {$mean - [pin_arrival [$macro findITerm A_CLK]]}]
}

# distance from a pin to the driver of a net, in microns
proc pin_distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
  return [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([[ord::get_db_block] getDefUnits])}]
}

# Each macro clock pin stays on its leaf when its lead is in the window, and
# otherwise taps a tree net above it through the strong cell and a trim cell.
# Nets are tried nearest first and the search stops at the first that brings
# the lead within a quarter window of the aim, because the placement estimate
# misjudges the delay of long wires.
proc lead_sram_clocks {lead window max_fanout driver_cell offset trim_cells report} {
  set db_block [ord::get_db_block]
  set out [open $report w]
  puts $out [format "%-40s %6s %8s %8s  %s" macro flops before after way]
  set misses 0
  lassign $window low high
  set tolerance [expr {($high - $low) / 4}]
  foreach macro [$db_block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set clock_pin [$macro findITerm A_CLK]
    set flops [pin_registers $macro]
    if {![llength $flops]} {
      error "no registers at the pins of [$macro getName]"
    }
    set home [$clock_pin getNet]
    set before [lead_of $macro $flops]
    set best [list $before "" ""]
    set nets {}
    if {$before < $low || $before > $high} {
      foreach net [concat [tree_nets $clock_pin $max_fanout] [lead_tap_nets $max_fanout]] {
        lappend nets [list [pin_distance $clock_pin $net] $net]
      }
    }

    foreach candidate [lsort -real -index 0 $nets] {
      set net [lindex $candidate 1]
      set shared [string match lead_tap_* [[[driver_of $net] getInst] getName]]
      foreach trim_cell [expr {$shared ? $trim_cells : [concat {{}} $trim_cells]}] {
        set cells [tap_net $macro $net $driver_cell $trim_cell $offset]
        set achieved [lead_of $macro $flops]
        untap_net $macro $cells $home
        if {abs($achieved - $lead) < abs([lindex $best 0] - $lead)} {
          set best [list $achieved $net $trim_cell]
        }
        if {$trim_cell eq "" && $achieved < $low} {
          break
        }
      }
      if {abs([lindex $best 0] - $lead) <= $tolerance} {
        break
      }
    }

    lassign $best achieved net trim_cell
    set way leaf
    if {$net ne ""} {
      tap_net $macro $net $driver_cell $trim_cell $offset
      set way "[$net getName] through $driver_cell [expr {$trim_cell eq "" ? "" : "and $trim_cell"}]"
    }
    set achieved [lead_of $macro $flops]
    puts $out [format "%-40s %6d %8.3f %8.3f  %s" [$macro getName] [llength $flops] $before $achieved $way]
  }

  foreach line [strengthen_tapped_drivers $driver_cell] {
    puts $out $line
  }

  # later taps shift the registers of earlier macros, so every lead is read again
  foreach macro [$db_block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set achieved [lead_of $macro [pin_registers $macro]]
    if {$achieved < $low || $achieved > $high} {
      puts $out [format "outside %-40s %8.3f" [$macro getName] $achieved]
      incr misses
    }
  }
  puts $out "macros outside $low to $high ns: $misses"
  close $out
}

# A tapped net carries the long wires to its macros, so a tree buffer that
# drives one is raised to the strong cell. The tree builder sized it for its
# own loads alone, and a weak driver high in the tree delays every register
# below it.
proc strengthen_tapped_drivers {driver_cell} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set strong [lsearch $sizes $driver_cell]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match lead_tap_* [$inst getName]]} {
      continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
      continue
    }
    set tree_cell [$driver getInst]
    set master [[$tree_cell getMaster] getName]
    if {![string match clkbuf_* [$tree_cell getName]] || [lsearch $sizes $master] < 0 || \
        [lsearch $sizes $master] >= $strong} {
      continue
    }
    replace_cell [$tree_cell getName] $driver_cell
    lappend changed "driver [$tree_cell getName] from $master to $driver_cell"
  }
  return $changed
}

# every net of the clock trees, from the clock ports through buffers,
# inverters and gates, with its load count
proc clock_net_fanouts {ports report max_fanout} {
  set db_block [ord::get_db_block]
  set out [open $report w]
  set nets {}
  foreach port $ports {
    lappend nets [[$db_block findBTerm $port] getNet]
  }
  set worst 0
  set over 0
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate\w*|slgcp|lgcp)_} [[$inst getMaster] getName]] && \
          [[$iterm getMTerm] getName] in {A CLK}} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
    if {$loads > $max_fanout} {
      puts $out "over [$net getName] $loads"
      incr over
    }
    set worst [expr {max($worst, $loads)}]
  }
  puts $out "clock nets [dict size $seen], largest fanout $worst, over $max_fanout: $over"
  close $out
  return $over
}

# clock leaves within reach of the places where later flip-flops will go, with
# the sinks each can still take under the fanout limit
# a clock net that the clock port reaches through buffers alone, with no
# clock gate on the way, where a flop of the ungated clock may join
proc ungated_net {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A leaf that also drives a clock gate or a lead cell is part of the tree, and
# the change script hangs no register on it.
proc drives_registers_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_register [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc record_free_leaves {sites radius max_fanout report} {
  set db_block [ord::get_db_block]
  set dbu [$db_block getDefUnits]
  set points [dict create]
  foreach inst [$db_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {site pattern} $sites {
      if {[string match $pattern $name] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        dict lappend points $site [$inst getLocation]
      }
    }
  }
  set out [open $report w]
  puts $out [format "%-10s %-34s %9s %9s %6s %5s" site leaf x y sinks free]
  foreach {site pattern} $sites {
    if {![dict exists $points $site]} {
      error "no flip-flops at $pattern"
    }
    set free 0
    set leaves 0
    foreach inst [$db_block getInsts] {
      if {![string match clkbuf_leaf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
        continue
      }
      set net [[output_of $inst] getNet]
      if {![ungated_net $net] || ![drives_registers_only $net]} {
        continue
      }
      lassign [$inst getLocation] x y
      set nearest 1e12
      foreach point [dict get $points $site] {
        lassign $point px py
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y) / $dbu)}]
      }
      if {$nearest > $radius} {
        continue
      }
      set sinks [expr {[llength [$net getITerms]] - 1}]
      puts $out [format "%-10s %-34s %9.1f %9.1f %6d %5d" $site [$net getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $sinks [expr {$max_fanout - $sinks}]]
      incr free [expr {$max_fanout - $sinks}]
      incr leaves
    }
    puts $out "$site: $leaves leaves within $radius um, $free free sinks"
  }
  close $out
}

# Tree cells that a moved pin left without a sink come out, and so does every
# cell above them whose net that empties. A leaf that fed only a macro clock
# pin would otherwise stay in the tree and toggle for nothing.
proc remove_idle_tree_cells {ports report} {
  set db_block [ord::get_db_block]
  set out [open $report w]
  set removed 0
  while {1} {
    set idle {}
    set nets {}
    foreach port $ports {
      lappend nets [[$db_block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {([is_repeater $inst] && $pin eq "A") || ([regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK")} {
          set next [[output_of $inst] getNet]
          if {$next ne "NULL"} {
            lappend nets $next
          } elseif {[is_repeater $inst]} {
            lappend idle $inst
          }
        }
      }
      set driver [driver_of $net]
      if {$loads == 0 && $driver ne "" && [is_repeater [$driver getInst]]} {
        lappend idle [$driver getInst]
      }
    }
    if {![llength $idle]} {
      break
    }
    foreach inst [lsort -unique $idle] {
      set net [[output_of $inst] getNet]
      puts $out "removed [$inst getName] [[$inst getMaster] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts $out "tree cells removed: $removed"
  close $out
  return $removed
}

# Read-data registers that the macro's lead alone leaves short of setup take
# their clock from a buffer of their own on each leaf, so that they are
# clocked that much later than the rest of the leaf. The estimate memory lies
# farther from the root than any tap reaches, and in run 42c1 its read kept
# +0.073 ns at a lead of 0.959 ns, the lowest of the 15 macros.
proc delay_read_registers {patterns cell report} {
  set out [open $report w]
  set leaves {}
  foreach pattern $patterns {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      dict lappend leaves [[$clock_pin getNet] getName] "[$inst getName]/CLK"
    }
  }
  set count 0
  dict for {leaf pins} $leaves {
    set name read_skew_$count
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_clk
    puts $out "$name $cell on $leaf: [llength $pins] registers"
    incr count
  }
  puts $out "read-data registers delayed: [llength [concat {*}[dict values $leaves]]] on $count leaves"
  close $out
}

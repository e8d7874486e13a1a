proc pin_arrival {iterm} {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $pin] arrival_max]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# flip-flops that drive or take the macro's signal pins, through buffers
proc neighbour_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [string match *CLK $name]} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $macro} {
            continue
          }
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_sdfrbp* $master]} {
            lappend flops $inst
          } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set out [output_of $inst]
            if {$out ne "" && [$out getNet] ne "NULL" && [$out getNet] ne $net} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set nets $next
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
    if {[llength [$net getITerms]] - 1 < $max_fanout} {
      lappend nets $net
    }
  }
  return $nets
}

proc insert_lead_buffer {macro buffer} {
  set name [string map {. _ / _ \\ {} [ {} ] {}} [$macro getName]]
  lassign [[$macro findITerm A_CLK] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDefUnits]
  set created [insert_buffer -buffer_cell $buffer -load_pins [list "[$macro getName]/A_CLK"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name lead_$name -net_name lead_${name}_clk]
  return [[ord::get_db_block] findInst [get_full_name $created]]
}

proc lead_of {macro registers} {
  estimate_parasitics -placement
  return [expr {$registers - [pin_arrival [$macro findITerm A_CLK]]}]
}

# each macro clock pin moves up its tree to the net, taken straight or through
# one new cell at the pin, that brings its lead over the registers at its pins
# nearest the aim; the tree builder balances macros with registers otherwise
proc lead_sram_clocks {lead window max_fanout buffers report} {
  set db_block [ord::get_db_block]
  set out [open $report w]
  puts $out [format "%-40s %6s %8s %8s  %s" macro flops before after way]
  set misses 0
  foreach macro [$db_block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set clock_pin [$macro findITerm A_CLK]
    set flops [neighbour_flops $macro]
    if {![llength $flops]} {
      error "no registers beside [$macro getName]"
    }
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [pin_arrival [$flop findITerm CLK]]}]
    }
    set registers [expr {$sum / [llength $flops]}]
    set home [$clock_pin getNet]
    set before [lead_of $macro $registers]
    set best [list $before $home ""]

    foreach net [tree_nets $clock_pin $max_fanout] {
      $clock_pin disconnect
      $clock_pin connect $net
      set achieved [lead_of $macro $registers]
      if {abs($achieved - $lead) < abs([lindex $best 0] - $lead)} {
        set best [list $achieved $net ""]
      }
      if {$achieved < [lindex $window 0]} {
        continue
      }

      # one buffer at the pin delays a lead that came out too large
      foreach buffer $buffers {
        set new_buffer [insert_lead_buffer $macro $buffer]
        set buffered [lead_of $macro $registers]
        if {abs($buffered - $lead) < abs([lindex $best 0] - $lead)} {
          set best [list $buffered $net $buffer]
        }
        set new_net [[$new_buffer findITerm X] getNet]
        odb::dbInst_destroy $new_buffer
        $clock_pin disconnect
        odb::dbNet_destroy $new_net
        $clock_pin connect $net
      }
    }

    lassign $best achieved net buffer
    $clock_pin disconnect
    $clock_pin connect $net
    set way "[expr {$net eq $home ? "leaf" : "[$net getName]"}]"
    if {$buffer ne ""} {
      insert_lead_buffer $macro $buffer
      append way " through $buffer"
    }
    set achieved [lead_of $macro $registers]
    puts $out [format "%-40s %6d %8.3f %8.3f  %s" [$macro getName] [llength $flops] $before $achieved $way]
    if {$achieved < [lindex $window 0] || $achieved > [lindex $window 1]} {
      incr misses
    }
  }
  puts $out "macros outside [lindex $window 0] to [lindex $window 1] ns: $misses"
  close $out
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

source $env(FLOW_DIR)/setup.tcl
set start $env(FLOW_ECO_START)
set ::clock_tree_built 1
read_db $start/6_final.odb
read_modes
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}

proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}

# the start, to show afterwards that no cell was added, moved or resized and which nets changed
set start_insts [dict create]
foreach inst [$db_block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$db_block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [pin_set $net]
  }
}

# Spare gates and their tie nets are dont_touch from placement on, which bars every
# connection to them, so each is freed for its edits and held again afterwards.
set held {}
set held_nets {}
set file [open $env(FLOW_ECO_EDITS)]
while {[gets $file line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      if {[find_net [lindex $words 1]] ne "NULL"} {
        error "net [lindex $words 1] is already in the layout"
      }
      odb::dbNet_create $db_block [escaped [lindex $words 1]]
    }
    connect {
      lassign [lrange $words 1 end] name pin net_name
      set inst [find_inst $name]
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        error "no net $net_name for $name/$pin"
      }
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        error "$name/$pin already drives [[$iterm getNet] getName], so $name is no free spare"
      }
      foreach touched_net [list [$iterm getNet] $net] {
        if {$touched_net ne "NULL" && [$touched_net isDoNotTouch]} {
          $touched_net setDoNotTouch 0
          lappend held_nets $touched_net
        }
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $file
foreach inst [lsort -unique $held] {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# input pins on the nets of the change, the ends of its new paths
proc new_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ([dict exists $::start_pins [$net getName]]
                             && [dict get $::start_pins [$net getName]] eq [pin_set $net])} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE CLK}} {
        lappend pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [lsort -unique $pins]
}

proc pin_slack {pin delay scene} {
  set path [lindex [find_timing_paths -to [get_pins -quiet $pin] -path_delay $delay -scene $scene] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc free_delay_cell {x y} {
  set best ""
  set distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_delay_* [$inst getName]] || [[$inst findITerm X] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    if {abs($spare_x - $x) + abs($spare_y - $y) < $distance} {
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      set best $inst
    }
  }
  return $best
}

# A register input of the change whose hold at the fast corner falls short gets a spare delay
# cell in front of it, where setup at the slow corner leaves room. The wires are estimated from
# the placement here, because the change is routed once, with every other net held. On the
# trial layout the estimate read the new hold 0.03 ns short of the routed one, and the setup of
# the register read path 2.5 ns long, so both bounds are wide; the routed timing shows the rest.
estimate_parasitics -placement
set hold_short 0.05
set delay_room 3.0
set padded {}
foreach pin [new_pins] {
  lassign [split $pin /] inst_name pin_name
  set inst [find_inst $inst_name]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $pin_name ne "D"} {
    continue
  }
  set hold [expr {min([pin_slack $pin min fast], [pin_slack $pin min shift_fast])}]
  if {$hold >= $hold_short} {
    continue
  }
  set setup [expr {min([pin_slack $pin max slow], [pin_slack $pin max shift_slow])}]
  if {$setup < $delay_room} {
    puts "hold $hold at $pin left: setup slack $setup leaves no room for a delay cell"
    continue
  }
  lassign [$inst getLocation] x y
  set cell [free_delay_cell $x $y]
  if {$cell eq ""} {
    puts "hold $hold at $pin left: no free delay cell"
    continue
  }
  set iterm [$inst findITerm D]
  set data [$iterm getNet]
  set delayed [odb::dbNet_create $db_block [escaped clip_status_hold_[llength $padded]]]
  set tie [[$cell findITerm A] getNet]
  set tie_held [expr {$tie ne "NULL" && [$tie isDoNotTouch]}]
  $cell setDoNotTouch 0
  if {$tie_held} {
    $tie setDoNotTouch 0
  }
  [$cell findITerm A] disconnect
  [$cell findITerm A] connect $data
  [$cell findITerm X] connect $delayed
  $cell setDoNotTouch 1
  if {$tie_held} {
    $tie setDoNotTouch 1
  }
  $iterm disconnect
  $iterm connect $delayed
  lappend padded [list $pin [$cell getName] $hold $setup]
}
set out [open $reports/eco2_hold_padding.rpt w]
puts $out [format "%-44s %-24s %8s %8s" pin delay_cell hold setup]
foreach entry $padded {
  puts $out [format "%-44s %-24s %8.3f %8.3f" {*}$entry]
}
close $out

# Nets whose pins changed lose their wires. The router completes them in a session of its own,
# from a DEF in which every other net is held.
set touched {}
foreach net [$db_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [pin_set $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched [string map {\\ {}} $name]
}
set out [open $reports/eco2_rerouted_nets.rpt w]
puts $out [join [lsort $touched] \n]
close $out
puts "nets to route: [llength $touched]"
write_def $results/6_eco2_edited.def

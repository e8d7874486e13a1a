# spare cells for changes after the base layers are fixed

proc spare_site_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# one point per slice of the cells sorted along x, at the slice's median place
proc spare_points {insts count} {
  set places {}
  foreach inst $insts {
    lappend places [$inst getLocation]
  }
  set places [lsort -integer -index 0 $places]
  set points {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * [llength $places] / $count}]
    set last [expr {($slice + 1) * [llength $places] / $count - 1}]
    set members [lrange $places $first $last]
    set xs [lsort -integer [lmap place $members {lindex $place 0}]]
    set ys [lsort -integer [lmap place $members {lindex $place 1}]]
    set middle [expr {[llength $members] / 2}]
    lappend points [list [lindex $xs $middle] [lindex $ys $middle]]
  }
  return $points
}

# a tie net of the group with room for one more load, made when the last is full
proc spare_tie {group kind x y} {
  global spare_ties
  set key $group.$kind
  if {[info exists spare_ties($key)]} {
    lassign $spare_ties($key) net loads
    if {$loads < $::spare_tie_fanout} {
      set spare_ties($key) [list $net [expr {$loads + 1}]]
      return $net
    }
  }
  set block [ord::get_db_block]
  set index [expr {[info exists spare_ties($key.count)] ? $spare_ties($key.count) : 0}]
  set spare_ties($key.count) [expr {$index + 1}]
  set name spare_${group}_tie${kind}_$index
  set master [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set pin [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $pin] connect $net
  set spare_ties($key) [list $net 1]
  return $net
}

# The cells of a group sit side by side in rows centred on the group's
# point, so that legalization moves them little. Rows are filled in
# the mix's order and laid from the middle outward, so that the flip-flops,
# the widest cells, lie nearest the point. Flip-flops take D low and RESET_B
# high and the free core clock; scan stitching gives them SCE and SCD.
proc add_spare_group {group mix x y row_width clock_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_width [expr {round($row_width * $dbu)}]
  set row_height [expr {round(3.78 * $dbu)}]

  set rows {{}}
  set column 0
  foreach {kind master count} $mix {
    set width [[$db findMaster $master] getWidth]
    for {set index 0} {$index < $count} {incr index} {
      if {$column + $width > $row_width} {
        lappend rows {}
        set column 0
      }
      lset rows end [concat [lindex $rows end] [list [list $kind $master $index $column]]]
      incr column $width
    }
  }

  set added {}
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set offset [expr {($row + 1) / 2 * ($row % 2 ? 1 : -1)}]
    set cell_y [expr {$y + $offset * $row_height}]
    foreach cell [lindex $rows $row] {
      lassign $cell kind master index column
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
      set cell_x [expr {$x - $row_width / 2 + $column}]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch -- [$mterm getName] {
          CLK {
            $iterm connect $clock_net
          }
          RESET_B {
            $iterm connect [spare_tie $group hi $cell_x $cell_y]
          }
          SCE - SCD {
          }
          default {
            if {$kind ne "diode"} {
              $iterm connect [spare_tie $group lo $cell_x $cell_y]
            }
          }
        }
      }
      lappend added $inst
    }
  }
  return $added
}

proc is_spare_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc spare_insts {} {
  return [spare_site_cells spare_*]
}

# gates and ties are dont_touch for good; the flip-flops only outside the
# tree builder, which cannot reconnect a dont_touch clock pin
proc hold_spares {flops} {
  foreach inst [spare_insts] {
    if {$flops || ![is_spare_flop $inst]} {
      $inst setDoNotTouch 1
    }
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

proc free_spare_flops {} {
  foreach inst [spare_insts] {
    if {[is_spare_flop $inst]} {
      $inst setDoNotTouch 0
    }
  }
}

proc set_spare_status {status} {
  foreach inst [spare_insts] {
    $inst setPlacementStatus $status
  }
}

proc insert_spares {sites mix cluster_anchor cluster_mix clock_port report} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set out [open $report w]
  puts $out [format "%-6s %-12s %9s %9s" group unit x y]
  set index 0
  foreach {unit pattern count} $sites {
    set insts [spare_site_cells $pattern]
    if {![llength $insts]} {
      error "spare site $unit: no cell matches $pattern"
    }
    foreach point [spare_points $insts $count] {
      lassign $point x y
      set group [format g%02d $index]
      add_spare_group $group $mix $x $y 40 $clock_net
      puts $out [format "%-6s %-12s %9.1f %9.1f" $group $unit [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr index
    }
  }
  set anchors [spare_site_cells $cluster_anchor]
  if {![llength $anchors]} {
    error "spare cluster: no cell matches $cluster_anchor"
  }
  # The cluster's rows take three quarters of the span of the registers that
  # it serves, so that every cell lies near one of them; at the whole span,
  # legalization pushed the outer flip-flops past its ends.
  lassign [lindex [spare_points $anchors 1] 0] x y
  set xs [lsort -integer [lmap inst $anchors {lindex [$inst getLocation] 0}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  add_spare_group regs $cluster_mix $x $y [expr {max(40.0, 0.75 * $span)}] $clock_net
  puts $out [format "%-6s %-12s %9.1f %9.1f" regs regs_cluster [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

  set counts [dict create]
  foreach inst [spare_insts] {
    dict incr counts [[$inst getMaster] getName]
  }
  puts $out ""
  set total 0
  dict for {master count} [lsort -stride 2 $counts] {
    puts $out [format "%-24s %5d" $master $count]
    if {![string match sg13g2_tie* $master]} {
      incr total $count
    }
  }
  puts $out "spare cells $total, tie cells [expr {[llength [spare_insts]] - $total}]"
  close $out
  global_connect
  hold_spares 0
  puts "spare cells: $total"
}

# the pin that a chain's data reaches next behind a net, through repeaters, or
# nothing where the net ends the chain at a scan output gate
proc next_chain_pin {net gate_pattern} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $iterm
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match $gate_pattern [$inst getName]]} {
        return ""
      }
    }
  }
  return ""
}

# Each spare flip-flop joins the chain of the nearest register of the core
# clock, right after it, and the chain report is traced again from the scan
# inputs.
proc chain_spare_flops {chain_clock gate_pattern report} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
        [clock_source [$inst findITerm CLK]] eq $chain_clock} {
      lappend registers $inst
    }
  }
  foreach spare [spare_insts] {
    if {![is_spare_flop $spare]} {
      continue
    }
    lassign [$spare getLocation] x y
    set candidates {}
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      lappend candidates [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $register]
    }
    set next ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set next [next_chain_pin [[[lindex $candidate 1] findITerm Q] getNet] $gate_pattern]
      if {$next ne ""} {
        break
      }
    }
    if {$next eq ""} {
      error "no chain position for [$spare getName]"
    }
    set data [$next getNet]
    $next disconnect
    [$spare findITerm SCD] connect $data
    [$spare findITerm SCE] connect $scan_enable
    set net [odb::dbNet_create $block [$spare getName]_scan]
    [$spare findITerm Q] connect $net
    $next connect $net
  }

  set in [open $report]
  set header [gets $in]
  set chains {}
  while {[gets $in line] >= 0} {
    lappend chains [lrange $line 0 1]
  }
  close $in
  set out [open $report w]
  puts $out $header
  foreach chain $chains {
    lassign $chain index clock
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set last ""
    while {[set pin [next_chain_pin $net $gate_pattern]] ne ""} {
      incr length
      set last [$pin getInst]
      set net [[$last findITerm Q] getNet]
    }
    puts $out [format "%-6d %-10s %7d  %s" $index $clock $length [$last getName]]
  }
  close $out
}


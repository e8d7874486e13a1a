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
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $pin] connect $net
  set spare_ties($key) [list $net 1]
  return $net
}

# The cells of a group sit side by side in rows centred on the group's
# point, so that legalization moves them little. Flip-flops take D low and RESET_B
# high and the free core clock; scan stitching gives them SCE and SCD.
proc add_spare_group {group mix x y clock_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_width 40.0
  set dbu [$block getDbUnitsPerMicron]
  set cell_width 0
  foreach {kind master count} $mix {
    incr cell_width [expr {[[$db findMaster $master] getWidth] * $count}]
  }
  set rows [expr {int(ceil(double($cell_width) / ($row_width * $dbu)))}]
  set x [expr {$x - round($row_width * $dbu / 2)}]
  set y [expr {$y - $rows * round(3.78 * $dbu) / 2}]
  set column 0
  set row 0
  set added {}
  foreach {kind master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
      set width [[$inst getMaster] getWidth]
      if {$column + $width > $row_width * $dbu} {
        set column 0
        incr row
      }
      set cell_x [expr {$x + $column}]
      set cell_y [expr {$y + $row * round(3.78 * $dbu)}]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr column $width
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
      add_spare_group $group $mix $x $y $clock_net
      puts $out [format "%-6s %-12s %9.1f %9.1f" $group $unit [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr index
    }
  }
  set anchors [spare_site_cells $cluster_anchor]
  if {![llength $anchors]} {
    error "spare cluster: no cell matches $cluster_anchor"
  }
  lassign [lindex [spare_points $anchors 1] 0] x y
  add_spare_group regs $cluster_mix $x $y $clock_net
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
  hold_spares 0
  puts "spare cells: $total"
}

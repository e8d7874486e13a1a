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

# Cells of a group side by side in rows centred on the group's point, as
# {kind master index x row width} with x the left edge from the point. Rows
# are filled in the mix's order and laid from the middle outward, so that
# the gates, whose reach is the shortest, lie nearest the point. Upward,
# the rows are laid from the point up instead.
proc spare_group_layout {mix row_width {upward 0}} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row_width [expr {round($row_width * $dbu)}]
  set rows {{}}
  set used {0}
  set column 0
  foreach {kind master count} $mix {
    set width [[$db findMaster $master] getWidth]
    for {set index 0} {$index < $count} {incr index} {
      if {$column + $width > $row_width} {
        lappend rows {}
        lappend used 0
        set column 0
      }
      lset rows end [concat [lindex $rows end] [list [list $kind $master $index $column $width]]]
      incr column $width
      lset used end $column
    }
  }
  set cells {}
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set offset [expr {$upward ? $row : ($row + 1) / 2 * ($row % 2 ? 1 : -1)}]
    set left [expr {-([lindex $used $row] / 2 / 480) * 480}]
    foreach cell [lindex $rows $row] {
      lassign $cell kind master index column width
      lappend cells [list $kind $master $index [expr {$left + $column}] $offset $width]
    }
  }
  return $cells
}

# centre of each gate of a group from its point, {kind dx dy}
proc spare_gate_offsets {mix row_width skip} {
  global spare_row_height
  set offsets {}
  foreach cell [spare_group_layout $mix $row_width] {
    lassign $cell kind master index x row width
    if {$kind ni $skip} {
      lappend offsets [list $kind [expr {$x + $width / 2}] [expr {$row * $spare_row_height + $spare_row_height / 2}]]
    }
  }
  return $offsets
}

# The group goes onto legal sites at the row nearest its point, or the
# nearest rows above or below that are free of macros and of other spares,
# and stays there: the spares are FIRM, so legalization moves the logic
# around them rather than them. Flip-flops take D low and the free core
# clock; their reset and scan pins are joined later.
proc add_spare_group {group mix x y row_width clock_net {upward 0}} {
  global spare_rows spare_row_floor spare_row_height spare_row_orient spare_taken
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layout [spare_group_layout $mix $row_width $upward]
  set x [expr {round(double($x) / 480) * 480}]
  set base [expr {round(double($y - $spare_row_floor) / $spare_row_height - 0.5)}]
  set rows [lmap cell $layout {lindex $cell 4}]
  set low [tcl::mathfunc::min {*}$rows]
  set high [tcl::mathfunc::max {*}$rows]
  set from [expr {$x + [tcl::mathfunc::min {*}[lmap cell $layout {lindex $cell 3}]]}]
  set to [expr {$x + [tcl::mathfunc::max {*}[lmap cell $layout {expr {[lindex $cell 3] + [lindex $cell 5]}}]]}]

  set chosen ""
  # places tried nearest first: a row or 10 um aside at a time, upward only
  # for an upward group
  set shifts {}
  for {set step -30} {$step <= 30} {incr step} {
    if {$upward && $step < 0} {
      continue
    }
    for {set aside -6} {$aside <= 6} {incr aside} {
      lappend shifts [list [expr {abs($step) * 3.78 + abs($aside) * 10}] $step [expr {$aside * 10 * $dbu}]]
    }
  }
  foreach place [lsort -real -index 0 $shifts] {
    lassign $place distance shift aside
    set fits 1
    foreach cell $layout {
      lassign $cell kind master index left row width
      set index_row [expr {$base + $shift + $row}]
      set cell_from [expr {$x + $aside + $left}]
      set cell_to [expr {$cell_from + $width}]
      set inside 0
      foreach interval [expr {[info exists spare_rows($index_row)] ? $spare_rows($index_row) : {}}] {
        if {$cell_from >= [lindex $interval 0] && $cell_to <= [lindex $interval 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        set fits 0
        break
      }
    }
    for {set row $low} {$fits && $row <= $high} {incr row} {
      set index_row [expr {$base + $shift + $row}]
      foreach interval [expr {[info exists spare_taken($index_row)] ? $spare_taken($index_row) : {}}] {
        if {$from + $aside < [lindex $interval 1] && $to + $aside > [lindex $interval 0]} {
          set fits 0
        }
      }
    }
    if {$fits} {
      set chosen $shift
      set x [expr {$x + $aside}]
      set from [expr {$from + $aside}]
      set to [expr {$to + $aside}]
      break
    }
  }
  if {$chosen eq ""} {
    error "spare group $group: no free legal rows near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }

  for {set row $low} {$row <= $high} {incr row} {
    lappend spare_taken([expr {$base + $chosen + $row}]) [list $from $to]
  }

  set added {}
  foreach cell $layout {
    lassign $cell kind master index left row width
    set index_row [expr {$base + $chosen + $row}]
    set cell_x [expr {$x + $left}]
    set cell_y [expr {$spare_row_floor + $index_row * $spare_row_height}]
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
    $inst setOrient $spare_row_orient($index_row)
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$mterm getName] {
        CLK {
          $iterm connect $clock_net
        }
        RESET_B - SCE - SCD {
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

# free core rows by row index, as x intervals in database units
proc spare_row_map {} {
  global spare_rows spare_row_floor spare_row_height spare_row_orient spare_taken
  set block [ord::get_db_block]
  array unset spare_rows
  array unset spare_row_orient
  array unset spare_taken
  set spare_row_floor ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$spare_row_floor eq "" || [$box yMin] < $spare_row_floor} {
      set spare_row_floor [$box yMin]
    }
    set spare_row_height [expr {[$box yMax] - [$box yMin]}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $spare_row_floor) / $spare_row_height}]
    lappend spare_rows($index) [list [$box xMin] [$box xMax]]
    set spare_row_orient($index) [$row getOrient]
  }

  # the placement regions are kept for the cells that they hold
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      for {set index [expr {([$box yMin] - $spare_row_floor) / $spare_row_height}]} \
          {$index * $spare_row_height + $spare_row_floor < [$box yMax]} {incr index} {
        lappend spare_taken($index) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# whether a box of the given size centred on the point lies on free rows
proc spare_box_free {x y width rows} {
  global spare_rows spare_row_floor spare_row_height
  set centre [expr {int(floor(double($y - $spare_row_floor) / $spare_row_height))}]
  set first [expr {$centre - $rows / 2}]
  for {set index $first} {$index < $first + $rows} {incr index} {
    if {![info exists spare_rows($index)]} {
      return 0
    }
    set inside 0
    foreach interval $spare_rows($index) {
      lassign $interval left right
      if {$x - $width / 2 >= $left && $x + $width / 2 <= $right} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# the free point nearest the given one (Manhattan), within the limit, or nothing
proc spare_free_point {x y width rows limit} {
  global spare_row_height
  if {[spare_box_free $x $y $width $rows]} {
    return [list $x $y]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {2 * $dbu}]
  set best ""
  set best_distance [expr {$limit + 1}]
  for {set dy [expr {-$limit}]} {$dy <= $limit} {incr dy $spare_row_height} {
    set reach [expr {$limit - abs($dy)}]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance < $best_distance && [spare_box_free [expr {$x + $dx}] [expr {$y + $dy}] $width $rows]} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc spare_median {insts} {
  set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc spare_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spare channel: [llength $found] macros match $pattern"
  }
  return [[lindex $found 0] getBBox]
}

# Placed logic cells as {x y}, spares and ties left out, and the macros'
# connected pins, beside which design repair will place buffers. A cell that
# global placement left over a macro is left out, since legalization will
# move it to the rows nearby.
proc spare_logic_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          lassign [$iterm getAvgXY] found x y
          if {$found} {
            lappend points [list $x $y]
          }
        }
      }
      continue
    }
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[spare_box_free $x $y 0 1]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# the logic point farthest from every site, with its distance
proc spare_farthest {points sites} {
  set worst ""
  set worst_distance -1
  foreach point $points {
    lassign $point x y
    set nearest ""
    foreach site $sites {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        if {$nearest <= $worst_distance} {
          break
        }
      }
    }
    if {$nearest > $worst_distance} {
      set worst $point
      set worst_distance $nearest
    }
  }
  return [list $worst $worst_distance]
}

# Logic points that lack a gate of some kind within reach of the groups'
# gates, each gate at its place in the group's rows.
proc spare_uncovered {points sites offsets reach} {
  set kinds [lsort -unique [lmap offset $offsets {lindex $offset 0}]]
  set far {}
  foreach point $points {
    lassign $point x y
    set near {}
    foreach site $sites {
      lassign $site site_x site_y
      if {abs($site_x - $x) + abs($site_y - $y) <= $reach + 30000} {
        lappend near $site
      }
    }
    set reached {}
    foreach site $near {
      lassign $site site_x site_y
      foreach offset $offsets {
        lassign $offset kind dx dy
        if {abs($site_x + $dx - $x) + abs($site_y + $dy - $y) <= $reach} {
          dict set reached $kind 1
        }
      }
    }
    if {[dict size $reached] < [llength $kinds]} {
      lappend far $point
    }
  }
  return $far
}

# The next group goes to the uncovered point that brings the most of the
# others within reach of its point (every eighth is tried), rather than to
# the farthest, which took more groups.
proc spare_next_site {far reach} {
  set best ""
  set index 0
  foreach candidate $far {
    if {[incr index] % 2 && [llength $far] > 8} {
      continue
    }
    lassign $candidate x y
    set count 0
    foreach point $far {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
        incr count
      }
    }
    if {$best eq "" || $count > [lindex $best 1]} {
      set best [list $candidate $count]
    }
  }
  return [lindex $best 0]
}

# The middle of the places within reach of every point, or nothing where
# there are none. Diamonds are boxes in the coordinates x + y and x - y.
proc spare_cover_all {points reach} {
  set sums [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set differences [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set sum_low [expr {[tcl::mathfunc::max {*}$sums] - $reach}]
  set sum_high [expr {[tcl::mathfunc::min {*}$sums] + $reach}]
  set difference_low [expr {[tcl::mathfunc::max {*}$differences] - $reach}]
  set difference_high [expr {[tcl::mathfunc::min {*}$differences] + $reach}]
  if {$sum_low > $sum_high || $difference_low > $difference_high} {
    return ""
  }
  set sum [expr {($sum_low + $sum_high) / 2}]
  set difference [expr {($difference_low + $difference_high) / 2}]
  return [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
}

# Each pair of added groups whose points one group can reach from a free
# place is replaced by that group, until no pair is left to replace. The
# greedy choice leaves a tail of groups that each reach a few points.
proc spare_merge_pairs {groups points offsets reach group_width group_rows} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set merged 1
  while {$merged} {
    set merged 0
    set added [lsearch -all -index 0 $groups added]
    foreach first $added {
      foreach second $added {
        if {$second <= $first} {
          continue
        }
        set others [lreplace [lreplace $groups $second $second] $first $first]
        set sites [lmap group $others {lrange $group 1 2}]
        set near {}
        foreach point $points {
          foreach index [list $first $second] {
            lassign [lrange [lindex $groups $index] 1 2] x y
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach + 60 * $dbu} {
              lappend near $point
              break
            }
          }
        }
        set lost [spare_uncovered $near $sites $offsets $reach]
        if {![llength $lost]} {
          set groups $others
          set merged 1
          break
        }
        set place [spare_cover_all $lost [expr {$reach - 15 * $dbu}]]
        if {$place eq ""} {
          continue
        }
        set free [spare_free_point {*}$place $group_width $group_rows [expr {$reach / 2}]]
        if {$free eq "" || [llength [spare_uncovered $lost [concat $sites [list $free]] $offsets $reach]]} {
          continue
        }
        puts "spare groups: added groups at [lmap index [list $first $second] {lmap value [lrange [lindex $groups $index] 1 2] {expr {$value / $dbu}}}] replaced by one at [lmap value $free {expr {$value / $dbu}}]"
        set groups [concat $others [list [list added {*}$free 0]]]
        set merged 1
        break
      }
      if {$merged} {
        break
      }
    }
  }
  return $groups
}

# The cell at the head of a reset net, up through buffers and inverters, or
# nothing where that is a tie cell.
proc spare_reset_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Groups stand on the grid, at both ends of the channels and wherever placed
# logic lies beyond the group reach; a flip-flop goes into every other grid
# site and into further groups until every logic cell has one within reach.
# The hot spots get their buffer clusters and the register file its cluster.
# Each spare flip-flop takes its reset from the root of the core reset, which
# design repair then buffers with every other reset pin.
proc insert_spares {clock_port report} {
  global spare_grid spare_mix spare_flop_mix spare_channels spare_group_reach spare_flop_reach
  global spare_hot_spots spare_hot_mix spare_hot_minimum spare_hot_flops spare_cluster_anchor spare_cluster_mix
  global spare_plan_margin spare_group_row spare_flop_pull spare_buffer_reach spare_buffer_minimum spare_buffer_mix spare_row_height
  global spare_hot_shift
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]
  spare_row_map
  set group_width [expr {round(44 * $dbu)}]
  set group_rows 5

  # Fixed groups at both ends of each channel, at its height, then the grid
  # sites, centred in the core. A site moved off a macro is dropped where a
  # group already stands within a pitch of its new place, since there it
  # would only double the reach of that group.
  set groups {}
  foreach {name lower upper} $spare_channels {
    set below [spare_macro $lower]
    set above [spare_macro $upper]
    set y [expr {([$below yMax] + [$above yMin]) / 2}]
    set left [expr {min([$below xMin], [$above xMin])}]
    set right [expr {max([$below xMax], [$above xMax])}]
    foreach {end x} [list west [expr {$left + $group_width / 2}] east [expr {$right - $group_width / 2}]] {
      set point [spare_free_point $x $y $group_width $group_rows $group_width]
      if {$point eq ""} {
        error "spare channel $name: no free rows at its $end end"
      }
      lappend groups [list ${name}_$end {*}$point 0]
    }
  }

  lassign $spare_grid columns rows pitch
  set pitch [expr {round($pitch * $dbu)}]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set moved {}
  set dropped {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$centre_x + round(($column - ($columns - 1) / 2.0) * $pitch)}]
      set y [expr {$centre_y + round(($row - ($rows - 1) / 2.0) * $pitch)}]
      set role grid_${column}_$row
      set flop [expr {($column + $row) % 2 == 0}]
      set inside 0
      foreach box $keepouts {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
        }
      }
      if {$inside} {
        lappend dropped $role
      } elseif {[spare_box_free $x $y $group_width $group_rows]} {
        lappend groups [list $role $x $y $flop]
      } else {
        set point [spare_free_point $x $y $group_width $group_rows [expr {$pitch / 2}]]
        if {$point eq ""} {
          lappend dropped $role
        } else {
          lappend moved [list $role {*}$point $flop]
        }
      }
    }
  }
  foreach site $moved {
    lassign $site role x y
    set near 0
    foreach group $groups {
      if {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y) < $pitch} {
        set near 1
        break
      }
    }
    if {$near} {
      lappend dropped $role
    } else {
      lappend groups $site
    }
  }

  # Groups added where placed logic lies beyond reach of a gate of some
  # kind. The gates are taken where they will stand in their group, and the
  # reach a small margin short for the buffers that design repair adds.
  set points [spare_logic_points]
  set margin [expr {round($spare_plan_margin * $dbu)}]
  set reach [expr {round($spare_group_reach * $dbu) - $margin}]
  set offsets [spare_gate_offsets $spare_mix $spare_group_row {buf4}]
  while 1 {
    set far [spare_uncovered $points [lmap group $groups {lrange $group 1 2}] $offsets $reach]
    if {![llength $far]} {
      break
    }
    set point [spare_next_site $far [expr {$reach - 15 * $dbu}]]
    set free [spare_free_point {*}$point $group_width $group_rows [expr {$reach / 2}]]
    if {$free eq ""} {
      error "spare groups: no free rows within half a pitch of logic at [lmap value $point {expr {$value / double($dbu)}}]"
    }
    lappend groups [list added {*}$free 0]
  }

  # a group added early that later ones made needless goes again
  for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $groups $index 0] ne "added"} {
      continue
    }
    set others [lreplace $groups $index $index]
    if {![llength [spare_uncovered $points [lmap group $others {lrange $group 1 2}] $offsets $reach]]} {
      set groups $others
    }
  }

  # two added groups that one group elsewhere can stand in for give way to it
  set groups [spare_merge_pairs $groups $points $offsets $reach $group_width $group_rows]

  # places of the hot spots' clusters and of the register file's cluster
  set hot_points {}
  foreach {name pattern} $spare_hot_spots {
    set anchors [spare_site_cells $pattern]
    if {![llength $anchors]} {
      error "spare hot spot $name: no cell matches $pattern"
    }
    lassign [spare_median $anchors] x y
    if {[dict exists $spare_hot_shift $name]} {
      lassign [dict get $spare_hot_shift $name] shift_x shift_y
      set x [expr {$x + round($shift_x * $dbu)}]
      set y [expr {$y + round($shift_y * $dbu)}]
    }
    set point [spare_free_point $x $y $group_width 1 [expr {$pitch / 2}]]
    if {$point eq ""} {
      error "spare hot spot $name: no free row within half a pitch"
    }
    lappend hot_points [list $name {*}$point]
  }
  set anchors [spare_site_cells $spare_cluster_anchor]
  if {![llength $anchors]} {
    error "spare cluster: no cell matches $spare_cluster_anchor"
  }
  lassign [spare_median $anchors] cluster_x cluster_y

  # A group's flip-flop stands beside the nearest register on the free core
  # clock within the pull of its point, where the tree builder takes it into
  # a leaf that it builds anyway. Standing alone at the grid's points, the 44
  # flip-flops of run 36e made the tree 0.15 ns later. Groups without one
  # take one until every logic cell has one within reach. Flip-flops lie up
  # to 10 um from the point planned, which the reach leaves.
  set free_registers {}
  set clock_net [[$block findBTerm $clock_port] getNet]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend free_registers [$inst getLocation]
    }
  }
  set pull [expr {round($spare_flop_pull * $dbu)}]
  set flop_points {}
  foreach group $groups {
    lassign $group role x y
    set nearest [list $x $y]
    set best $pull
    foreach register $free_registers {
      set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $register
      }
    }
    lappend flop_points $nearest
  }
  set off_middle [expr {10 * $dbu}]
  set reach [expr {round($spare_flop_reach * $dbu) - $off_middle}]
  # the flip-flops of the register file's cluster and of the capture writers'
  # clusters, placed below, count towards the reach too
  set fixed_flops [list [list $cluster_x $cluster_y]]
  foreach hot $hot_points {
    if {[dict exists $spare_hot_flops [lindex $hot 0]]} {
      lappend fixed_flops [lrange $hot 1 2]
    }
  }
  set added_flops {}
  while 1 {
    set flops $fixed_flops
    foreach group $groups point $flop_points {
      if {[lindex $group 3]} {
        lappend flops $point
      }
    }
    lassign [spare_farthest $points $flops] point distance
    if {$distance <= $reach} {
      break
    }
    lassign $point x y
    set nearest ""
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $flop_points $index] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {![lindex $groups $index 3] && ($nearest eq "" || $distance < [lindex $nearest 1])} {
        set nearest [list $index $distance]
      }
    }
    lset groups [lindex $nearest 0] 3 1
    lappend added_flops [lindex $nearest 0]
  }

  # a flip-flop added early that later ones made needless goes again
  foreach index [lreverse $added_flops] {
    lset groups $index 3 0
    set flops $fixed_flops
    foreach group $groups point $flop_points {
      if {[lindex $group 3]} {
        lappend flops $point
      }
    }
    if {[lindex [spare_farthest $points $flops] 1] > $reach} {
      lset groups $index 3 1
    }
  }

  # Buffers within reach of every logic cell. A cell straight below a site of
  # the bottom row, more than 100 um under it, has only that site's group
  # within reach, so such places take a small cluster of buffers of their own.
  lassign $spare_buffer_mix buffer_kind buffer_master buffer_count
  set reach [expr {round($spare_buffer_reach * $dbu) - $off_middle}]
  set group_buffers [lindex $spare_mix [expr {[lsearch -exact $spare_mix buf4] + 2}]]
  set sources {}
  foreach group $groups {
    lappend sources [list {*}[lrange $group 1 2] $group_buffers]
  }
  # The hot spots' clusters, placed below, hold at least their own mix
  # whatever else lies near, so those buffers count here too. Without them
  # the placement of release 2.0 took two clusters more than release 1.6, one
  # in a corner that the capture port 1 cluster serves, and 1,008 spare cells.
  lassign $spare_hot_mix hot_kind hot_master hot_count
  foreach hot $hot_points {
    lappend sources [list {*}[lrange $hot 1 2] $hot_count]
  }
  set buffers {}
  while 1 {
    set worst ""
    foreach point $points {
      lassign $point x y
      set count 0
      foreach source [concat $sources $buffers] {
        lassign $source source_x source_y number
        if {abs($source_x - $x) + abs($source_y - $y) <= $reach} {
          incr count $number
          if {$count >= $spare_buffer_minimum} {
            break
          }
        }
      }
      if {$count < $spare_buffer_minimum && ($worst eq "" || $count < [lindex $worst 2])} {
        set worst [list $x $y $count]
      }
    }
    if {$worst eq ""} {
      break
    }
    set free [spare_free_point {*}[lrange $worst 0 1] $group_width 1 [expr {$pitch / 2}]]
    if {$free eq ""} {
      error "spare buffers: no free row near logic at [lmap value [lrange $worst 0 1] {expr {$value / double($dbu)}}]"
    }
    lappend buffers [list {*}$free [expr {min($buffer_count, $spare_buffer_minimum - [lindex $worst 2])}]]
  }

  set out [open $report w]
  puts $out [format "%-6s %-20s %9s %9s" group role x y]
  set index 0
  foreach group $groups flop_point $flop_points {
    lassign $group role x y flop
    set name [format g%02d $index]
    add_spare_group $name $spare_mix $x $y $spare_group_row $clock_net
    puts $out [format "%-6s %-20s %9.1f %9.1f" $name $role [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$flop} {
      add_spare_group $name $spare_flop_mix {*}$flop_point $spare_group_row $clock_net
    }
    incr index
  }
  # The register file's cluster goes in before the other clusters, since it
  # must lie by the registers that it serves. Its rows take the span of those
  # registers.
  # It stands on the rows above the registers, gates first.
  set x $cluster_x
  set y [expr {[tcl::mathfunc::max {*}[lmap inst $anchors {[$inst getBBox] yMax}]] + $spare_row_height / 2}]
  set xs [lsort -integer [lmap inst $anchors {lindex [$inst getLocation] 0}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set gates {}
  set flops {}
  foreach {kind master count} $spare_cluster_mix {
    if {$kind eq [lindex $spare_flop_mix 0]} {
      lappend flops $kind $master $count
    } else {
      lappend gates $kind $master $count
    }
  }
  add_spare_group regs [concat $gates $flops] $x $y [expr {max(40.0, $span)}] $clock_net 1
  puts $out [format "%-6s %-20s %9.1f %9.1f" regs regs_cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set index 0
  foreach buffer $buffers {
    lassign $buffer x y number
    set name [format b%02d $index]
    add_spare_group $name [list $buffer_kind $buffer_master $number] $x $y 40 $clock_net
    puts $out [format "%-6s %-20s %9.1f %9.1f" $name buffers [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }

  # A hot spot's cluster holds at least its mix and as many more as bring the
  # buffers within the outer reach up to the minimum. The register file's
  # cluster lies within the inner reach of its own hot spot, and its buffers
  # count towards that hot spot's cluster. The capture writers' clusters take
  # flip-flops too, so that the tree builds free-clock leaves with room
  # beside the writers for the clip flags of the clip-handling revision; in
  # run 36j no such leaf lay within 130 um of port 0's flags.
  lassign $spare_hot_minimum outer outer_minimum inner
  lassign $spare_hot_mix hot_kind hot_master hot_count
  set outer [expr {round($outer * $dbu) - $off_middle}]
  set inner [expr {round($inner * $dbu) - $off_middle}]
  set cluster_buffers [lindex $spare_cluster_mix [expr {[lsearch -exact $spare_cluster_mix $hot_kind] + 2}]]
  set index 0
  foreach hot $hot_points {
    lassign $hot name x y
    set count 0
    foreach source [concat $sources $buffers [list [list $cluster_x $cluster_y $cluster_buffers]]] {
      lassign $source source_x source_y number
      if {abs($source_x - $x) + abs($source_y - $y) <= $outer} {
        incr count $number
      }
    }
    set own $hot_count
    if {abs($cluster_x - $x) + abs($cluster_y - $y) <= $inner} {
      set own [expr {$hot_count - $cluster_buffers}]
    }
    set group [format h%02d $index]
    set mix [list $hot_kind $hot_master [expr {max($own, $outer_minimum - $count)}]]
    if {[dict exists $spare_hot_flops $name]} {
      lappend mix {*}[lrange $spare_flop_mix 0 1] [dict get $spare_hot_flops $name]
    }
    add_spare_group $group $mix $x $y 40 $clock_net
    puts $out [format "%-6s %-20s %9.1f %9.1f" $group $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }

  puts $out "dropped sites: [join $dropped]"

  # Each flip-flop's reset joins the net of the nearest core register whose
  # reset comes from logic rather than a tie, and design repair then splits
  # any net that this takes over the fanout limit. Registers without a reset
  # in the RTL have theirs tied through buffer trees of their own, and in run
  # 36h 32 of the 44 spare flip-flops had taken such a net.
  set registers {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [string match spare_* [$inst getName]] || [$reset getNet] eq "NULL" ||
        [clock_source [$inst findITerm CLK]] ne $clock_port} {
      continue
    }
    if {[spare_reset_source [$reset getNet]] ne ""} {
      lappend registers [list {*}[$inst getLocation] [$reset getNet]]
    }
  }
  set flop_count 0
  set reset_nets {}
  foreach inst [spare_insts] {
    if {![is_spare_flop $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach register $registers {
      lassign $register register_x register_y net
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
    [$inst findITerm RESET_B] connect [lindex $nearest 1]
    lappend reset_nets [[lindex $nearest 1] getName]
    incr flop_count
  }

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
  puts $out "groups [llength $groups], spare cells $total, spare flip-flops $flop_count, tie cells [expr {[llength [spare_insts]] - $total}]"
  puts $out "spare flip-flop resets on [llength [lsort -unique $reset_nets]] core reset nets"
  close $out
  global_connect
  hold_spares 0
  puts "spare groups [llength $groups], cells $total, flip-flops $flop_count"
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


# Metal1 shapes of the open spare outputs, as boxes on the die. Rows are N
# or FS, and FS mirrors a cell's shapes in y.
proc spare_output_boxes {} {
  set boxes {}
  foreach inst [spare_insts] {
    if {[is_spare_flop $inst]} {
      set boxes [concat $boxes [spare_flop_output_boxes $inst]]
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set low [expr {$mirrored ? $height - [$box yMax] : [$box yMin]}]
          set high [expr {$mirrored ? $height - [$box yMin] : [$box yMax]}]
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $low}] [expr {$x + [$box xMax]}] [expr {$y + $high}]]
        }
      }
    }
  }
  return $boxes
}

# A spare flip-flop's output drives the next register of its scan chain, so
# it cannot be closed whole. It is closed outside a window around one access
# height, which the chain's own via and its spacing fill. A clock wire then
# finds no way across the output, as one did over spare_regs_dff_16 in run 36m.
proc spare_flop_output_boxes {inst} {
  global spare_flop_access
  lassign $spare_flop_access centre half
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  set low_edge [expr {round(($centre - $half) * $dbu)}]
  set high_edge [expr {round(($centre + $half) * $dbu)}]
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        foreach {bottom top} [list [$box yMin] [expr {min([$box yMax], $low_edge)}] \
                                   [expr {max([$box yMin], $high_edge)}] [$box yMax]] {
          if {$top <= $bottom} {
            continue
          }
          set low [expr {$mirrored ? $height - $top : $bottom}]
          set high [expr {$mirrored ? $height - $bottom : $top}]
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $low}] [expr {$x + [$box xMax]}] [expr {$y + $high}]]
        }
      }
    }
  }
  return $boxes
}

# While the base is routed, Metal2 is closed over the shapes of every open
# spare output, so that no wire takes the access that a change made in
# metal alone will need there. A box over the whole pin also closed the
# inputs inside its outline, and their tie nets broke the rules on 594
# places in run 36g. A clock wire over an output cannot give way to such a change,
# and run 36b left 15 spares so. The boxes go again before the final
# database is written.
proc guard_spare_outputs {} {
  set layer [[ord::get_db_tech] findLayer Metal2]
  set block [ord::get_db_block]
  foreach box [spare_output_boxes] {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

proc release_spare_outputs {} {
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach box [spare_output_boxes] {
    dict set boxes $box 1
  }
  set released 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal2" &&
        [dict exists $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbObstruction_destroy $obstruction
      incr released
    }
  }
  return $released
}

# how far beyond its reach, less the slack, the nearest spare of the worst
# kind lies from a point
proc spare_lacking {places x y slack dbu} {
  global spare_group_reach spare_buffer_reach spare_flop_reach
  set worst 0
  dict for {kind sites} $places {
    set reach [expr {round(($kind eq "buf4" ? $spare_buffer_reach : $kind eq "dff" ? $spare_flop_reach \
      : $spare_group_reach) * $dbu) - $slack}]
    set nearest ""
    foreach site $sites {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest - $reach)}]
  }
  return $worst
}

# A buffer that design repair puts on a long net farther than a spare's reach
# from the nearest spare of some kind moves, before legalization, to the
# nearest place in free rows within 40 um where every kind lies 5 um inside
# its reach. The plan sees only the logic that stands before the repair: in
# run 45 slew buffers alone in the channel between the reference rows lay up
# to 4.7 um beyond the reach of five kinds, and a pull toward the worst kind
# alone left one beyond the reach of another.
proc pull_into_reach {} {
  global spare_mix spare_flop_mix spare_group_reach spare_buffer_reach spare_flop_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slack [expr {5 * $dbu}]
  spare_row_map
  set kind_of [dict create]
  foreach {kind master count} [concat $spare_mix $spare_flop_mix] {
    dict set kind_of $master $kind
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [dict exists $kind_of $master]} {
      set box [$inst getBBox]
      dict lappend places [dict get $kind_of $master] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set pulled 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"
        || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[spare_lacking $places $x $y $slack $dbu] == 0} {
      continue
    }
    # the nearest place in free rows, on a 2 um lattice within 40 um, that
    # every kind reaches
    set step [expr {2 * $dbu}]
    set best ""
    for {set dx -20} {$dx <= 20} {incr dx} {
      for {set dy [expr {abs($dx) - 20}]} {$dy <= 20 - abs($dx)} {incr dy} {
        set distance [expr {abs($dx) + abs($dy)}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
          continue
        }
        set place_x [expr {$x + $dx * $step}]
        set place_y [expr {$y + $dy * $step}]
        if {[spare_box_free $place_x $place_y 0 1] && [spare_lacking $places $place_x $place_y $slack $dbu] == 0} {
          set best [list $distance $place_x $place_y]
        }
      }
    }
    if {$best eq ""} {
      puts "spare reach: [$inst getName] has no place within 40 um that every kind reaches"
      continue
    }
    lassign $best distance place_x place_y
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $place_x - $x}] [expr {$bottom + $place_y - $y}]
    puts [format "spare reach: %s moved %.1f um to %.1f %.1f" [$inst getName] \
      [expr {$distance * $step / double($dbu)}] [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]]
    incr pulled
  }
  return $pulled
}

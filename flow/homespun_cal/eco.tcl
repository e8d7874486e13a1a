source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/scan.tcl
set base $env(FLOW_BASE)
set ::clock_tree_built 1
read_db $base/6_final.odb
read_modes
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_extraction $base/6_final.spef

# the open outputs of the spares stay clear of the new wires, as in the base
source $env(FLOW_DIR)/spares.tcl
guard_spare_outputs

global_route -start_incremental -allow_congestion

set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
set memory u_estimate.u_mem.u_sram
set output_pins {X Y Q Q_N L_HI L_LO GCLK}

proc enable_slacks {report} {
  set out [open $report w]
  puts $out [format "%-8s %-8s %8s %8s" pin corner setup hold]
  foreach pin {A_WEN A_MEN} {
    foreach corner {slow typical fast} {
      set slacks {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -to [get_pins $::memory/$pin] -path_delay $delay -corner $corner] 0]
        lappend slacks [get_property $path slack]
      }
      puts $out [format "%-8s %-8s %8.3f %8.3f" $pin $corner {*}$slacks]
    }
  }
  close $out
}

proc register_name {name} {
  return [lindex [split [string map {\\ {}} $name] $] 0]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

enable_slacks $reports/eco_enable_slack_before.rpt

# base connectivity, to find the nets that the change touches
set base_insts [dict create]
set base_fill [dict create]
foreach inst [$db_block getInsts] {
  dict set base_insts [$inst getName] [$inst getLocation]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set base_fill [$inst getName] 1
  }
}
set base_pins [dict create]
foreach net [$db_block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set base_pins [$net getName] [lsort $pins]
}

# The base cells stay locked until the routes are done, because placement,
# repair and the router otherwise shift neighbours of new cells by a site.
# Spares come locked and dont_touch from the base and stay so.
set base_locked [dict create]
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    dict set base_locked [$inst getName] 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set base_dont_touch [dict create]
foreach inst [$db_block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set base_dont_touch inst:[$inst getName] 1
  }
}
foreach net [$db_block getNets] {
  if {[$net isDoNotTouch]} {
    dict set base_dont_touch net:[$net getName] 1
  }
}

# base registers by name, without the synthesis suffix
set registers [dict create]
foreach inst [$db_block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}

# cells of the patched netlist, and the driver of each of its nets
set cells [dict create]
set drivers [dict create]
set loads [dict create]
set file [open $env(FLOW_ECO_NETLIST)]
set text [read $file]
close $file
foreach {whole master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set name [string trimleft $name \\]
  set connections {}
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
    set net [string trimleft $net \\]
    lappend connections $pin $net
    if {$pin in $output_pins} {
      dict set drivers $net [list $name $pin]
    } else {
      dict lappend loads $net $name
    }
  }
  dict set cells $name [list $master $connections]
}
unset text

# registers that the base lacks
set new_registers {}
dict for {name cell} $cells {
  if {[string match sg13g2_df* [lindex $cell 0]] && ![dict exists $registers [register_name $name]]} {
    lappend new_registers $name
  }
}
if {![llength $new_registers]} {
  error "the patched netlist has no register that the base lacks"
}
puts "new registers: [llength $new_registers]"

# gates back to registers from a net of the patched netlist, and the
# registers where they stop
proc fanin_cone {net} {
  set gates {}
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {![dict exists $::drivers $net]} {
      continue
    }
    set cell [lindex [dict get $::drivers $net] 0]
    lassign [dict get $::cells $cell] master connections
    if {[string match sg13g2_df* $master]} {
      lappend leaves $cell
      continue
    }
    if {$cell in $gates} {
      continue
    }
    lappend gates $cell
    foreach {pin input} $connections {
      if {$pin ni $::output_pins} {
        lappend nets $input
      }
    }
  }
  return [list $gates [lsort -unique $leaves]]
}

# registers that a net of the patched netlist reaches through gates
proc fanout_registers {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {![dict exists $::loads $net]} {
      continue
    }
    foreach cell [dict get $::loads $net] {
      lassign [dict get $::cells $cell] master connections
      if {[string match sg13g2_df* $master]} {
        lappend found $cell
      } elseif {$cell ni $seen} {
        lappend seen $cell
        foreach {pin output} $connections {
          if {$pin in $::output_pins} {
            lappend nets $output
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# A new register sits at the median of the base registers that it feeds, or
# of those in its fan-in cone where it feeds none, and its gates go with it.
# The synthesis buffers are left to repair.
set anchors [dict create]
set copies [dict create]
foreach name $new_registers {
  set connections [lindex [dict get $cells $name] 1]
  lassign [fanin_cone [dict get $connections D]] gates leaves
  set neighbours {}
  foreach register [fanout_registers [dict get $connections Q]] {
    if {[dict exists $registers [register_name $register]]} {
      lappend neighbours [dict get $registers [register_name $register]]
    }
  }
  if {![llength $neighbours]} {
    foreach leaf $leaves {
      if {[dict exists $registers [register_name $leaf]]} {
        lappend neighbours [dict get $registers [register_name $leaf]]
      }
    }
  }
  set xs {}
  set ys {}
  foreach register $neighbours {
    lassign [location $register] x y
    lappend xs $x
    lappend ys $y
  }
  dict set anchors $name [list [median $xs] [median $ys]]
  foreach gate $gates {
    if {![dict exists $copies $gate] && ![string match sg13g2_buf_* [lindex [dict get $cells $gate] 0]]} {
      dict set copies $gate $name
    }
  }
}
puts "gates copied: [dict size $copies]"

# clock leaves with free slots near the new registers, and fed from the
# clock port through buffers alone
set leaves {}
set file [open $base/reports/spare_leaves.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^(capture|estimate)\s+(\S+)\s} $line -> site leaf]} {
    lappend leaves $leaf
  }
}
close $file

proc from_port {net port} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# The lead steps after the tree can hang a lead cell on a recorded leaf, and
# such a net is no longer a leaf.
proc registers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
      return 0
    }
  }
  return 1
}

# Stretches of abutting fill in each row, where a new register fits without
# the legalizer. Placed at its leaf's driver, the legalizer pushed the
# registers into the gaps that the gates of their logic left, up to 95 um
# away in the west strip, where fill comes in slivers.
set free_runs {}
set rows [dict create]
foreach inst [$db_block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
}
dict for {row_y pieces} $rows {
  set pieces [lsort -integer -index 0 $pieces]
  lassign [lindex $pieces 0] start end orient
  foreach piece [lrange $pieces 1 end] {
    lassign $piece piece_start piece_end
    if {$piece_start == $end} {
      set end $piece_end
    } else {
      lappend free_runs [list $start $end $row_y $orient]
      lassign $piece start end
    }
  }
  lappend free_runs [list $start $end $row_y $orient]
}
unset rows

# the free stretch nearest a point that fits a width, as {index x y orient um}
proc free_spot {width x y} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  set best ""
  set distance 1e18
  set index 0
  foreach run $::free_runs {
    lassign $run start end row_y orient
    if {$end - $start >= $width} {
      set at [expr {min(max($x, $start), $end - $width)}]
      set at [expr {$start + ($at - $start) / $site * $site}]
      if {abs($at - $x) + abs($row_y - $y) < $distance} {
        set distance [expr {abs($at - $x) + abs($row_y - $y)}]
        set best [list $index $at $row_y $orient [expr {$distance / double($::dbu)}]]
      }
    }
    incr index
  }
  return $best
}

proc take_spot {spot width} {
  lassign $spot index at row_y orient
  lassign [lindex $::free_runs $index] start end
  set ::free_runs [lreplace $::free_runs $index $index [list $start $at $row_y $orient] \
    [list [expr {$at + $width}] $end $row_y $orient]]
}

# Each new register takes the recorded leaf nearest its logic that has room
# and a free stretch within the spare-leaf radius of its driver, and goes
# there. Its gates stay by the logic. A sink far from its leaf stretches a
# net of the frozen tree and slows the clock edge at every register on it,
# while the longer data wire costs only setup slack, of which the clip flags
# have about 4 ns. Placed by their logic, the flags of run 23 hung 106 to
# 205 um from their leaves.
set places [dict create]
set leaf_report [open $reports/eco_clock_leaves.rpt w]
puts $leaf_report [format "%-44s %-34s %6s %8s" register leaf sinks logic_um]
foreach name $new_registers {
  lassign [dict get $anchors $name] x y
  set width [[[ord::get_db] findMaster [regsub {^sg13g2_} [lindex [dict get $cells $name] 0] sg13g2_s]] getWidth]
  set candidates {}
  foreach leaf [lsort -unique $leaves] {
    set net [$db_block findNet $leaf]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 + [dict size [dict filter $places value "$leaf *"]] >= $clock_max_fanout
        || ![from_port $net [dict get [lindex [dict get $cells $name] 1] CLK]] || ![registers_only $net]} {
      continue
    }
    lassign [location [[driver_of $net] getInst]] leaf_x leaf_y
    lappend candidates [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf $leaf_x $leaf_y]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance leaf leaf_x leaf_y
    set spot [free_spot $width $leaf_x $leaf_y]
    if {$spot ne "" && ($chosen eq "" || [lindex $spot 4] <= $spare_leaf_radius)} {
      set chosen [list $distance $leaf $spot]
      if {[lindex $spot 4] <= $spare_leaf_radius} {
        break
      }
    }
  }
  if {$chosen eq ""} {
    error "no free clock leaf for $name"
  }
  lassign $chosen distance leaf spot
  take_spot $spot $width
  dict set places $name [list $leaf {*}[lrange $spot 1 3]]
  puts $leaf_report [format "%-44s %-34s %6d %8.1f" $name $leaf \
    [expr {[llength [[$db_block findNet $leaf] getITerms]] - 1 + [dict size [dict filter $places value "$leaf *"]]}] $distance]
}

# new instances, named after the synthesis cells, and their output nets
set made [dict create]
set new_insts {}
proc new_name {name kind} {
  if {[regexp {^(.*)\.(_?)(\w+?)_?$} $name -> unit - number]} {
    return $unit.clip_$kind$number
  }
  # a net of the top level has no unit in front of its name
  if {![regexp {^_?(\w+?)_?$} $name -> number]} {
    error "no name for a copy of $name"
  }
  return clip_$kind$number
}
foreach name $new_registers {
  set scan_master [regsub {^sg13g2_} [lindex [dict get $cells $name] 0] sg13g2_s]
  set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $scan_master] \
    [string map {[ \\[ ] \\]} $name]]
  set net [odb::dbNet_create $db_block [string map {[ \\[ ] \\]} [register_name $name]]]
  [$inst findITerm Q] connect $net
  dict set made [dict get [lindex [dict get $cells $name] 1] Q] $net
  lassign [dict get $places $name] leaf x y orient
  [$inst findITerm CLK] connect [$db_block findNet $leaf]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}
dict for {gate owner} $copies {
  lassign [dict get $cells $gate] master connections
  set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] [new_name $gate g]]
  foreach {pin net} $connections {
    if {$pin in $output_pins} {
      set copy [odb::dbNet_create $db_block [new_name $net n]]
      [$inst findITerm $pin] connect $copy
      dict set made $net $copy
    }
  }
  lassign [dict get $anchors $owner] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}

# the copy of a register's output nearest a point, through buffers, that
# can take one more load under the kit's fanout limit
set fanout_limit $clock_max_fanout
proc nearest_copy {net x y} {
  set copies {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lassign [location [[driver_of $net] getInst]] driver_x driver_y
    set full [expr {[llength [$net getITerms]] - 1 >= $::fanout_limit}]
    lappend copies [list $full [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [lindex [lsort -integer -index 0 [lsort -real -index 1 $copies]] 0 2]
}

# the database net of a net of the patched netlist, seen from a point
proc database_net {net x y} {
  while {1} {
    if {[dict exists $::made $net]} {
      return [dict get $::made $net]
    }
    if {![dict exists $::drivers $net]} {
      error "no driver of $net in the patched netlist"
    }
    lassign [dict get $::drivers $net] cell pin
    lassign [dict get $::cells $cell] master connections
    if {[string match sg13g2_buf_* $master]} {
      set net [dict get $connections A]
      continue
    }
    if {![dict exists $::registers [register_name $cell]]} {
      error "$net comes from $cell, which is neither new nor in the base"
    }
    set register [dict get $::registers [register_name $cell]]
    return [nearest_copy [[$register findITerm $pin] getNet] $x $y]
  }
}

# inputs of the copied gates and the data of the new registers
dict for {gate owner} $copies {
  lassign [dict get $cells $gate] master connections
  set inst [$db_block findInst [new_name $gate g]]
  lassign [dict get $anchors $owner] x y
  foreach {pin net} $connections {
    if {$pin ni $output_pins} {
      [$inst findITerm $pin] connect [database_net $net $x $y]
    }
  }
}
foreach name $new_registers {
  set inst [$db_block findInst [string map {[ \\[ ] \\]} $name]]
  lassign [dict get $anchors $name] x y
  [$inst findITerm D] connect [database_net [dict get [lindex [dict get $cells $name] 1] D] $x $y]
}

# A new register takes the reset net of the nearest base register that has
# the same reset in the patched netlist, because the base buffers its resets.
foreach name $new_registers {
  set reset [dict get [lindex [dict get $cells $name] 1] RESET_B]
  set inst [$db_block findInst [string map {[ \\[ ] \\]} $name]]
  lassign [location $inst] x y
  set best ""
  set distance 1e12
  dict for {cell connections} $cells {
    lassign $connections master pins
    if {![string match sg13g2_df* $master] || ![dict exists $registers [register_name $cell]]} {
      continue
    }
    if {![dict exists $pins RESET_B] || [dict get $pins RESET_B] ne $reset} {
      continue
    }
    set register [dict get $registers [register_name $cell]]
    lassign [location $register] register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) < $distance} {
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      set best $register
    }
  }
  if {$best eq ""} {
    error "no base register shares the reset of $name"
  }
  [$inst findITerm RESET_B] connect [[$best findITerm RESET_B] getNet]
}

# The wrapper registers select & write and select & ~write at the estimate
# memory's pins. With its write input gated by ~write_clipped, the write
# register takes its old data and ~write_clipped, and the read register its
# old data or write_clipped and select, so two gates are written by hand.
set write_clipped [[$db_block findInst [string map {[ \\[ ] \\]} [lsearch -inline $new_registers u_estimate.write_clipped*]]] findITerm Q]
set write_register [dict get $registers u_estimate.u_mem.write_q]
set read_register [dict get $registers u_estimate.u_mem.read_q]
set select_register [dict get $registers u_estimate.u_mem.select_q]

set write_gate [odb::dbInst_create $db_block [[ord::get_db] findMaster sg13g2_nor2b_1] u_estimate.u_mem.clip_write]
set write_data [[$write_register findITerm D] getNet]
[$write_register findITerm D] disconnect
[$write_gate findITerm A] connect [$write_clipped getNet]
[$write_gate findITerm B_N] connect $write_data
[$write_gate findITerm Y] connect [odb::dbNet_create $db_block u_estimate.u_mem.write_gated]
[$write_register findITerm D] connect [[$write_gate findITerm Y] getNet]

set read_gate [odb::dbInst_create $db_block [[ord::get_db] findMaster sg13g2_a21o_1] u_estimate.u_mem.clip_read]
set read_data [[$read_register findITerm D] getNet]
[$read_register findITerm D] disconnect
[$read_gate findITerm A1] connect [$write_clipped getNet]
[$read_gate findITerm A2] connect [[$select_register findITerm D] getNet]
[$read_gate findITerm B1] connect $read_data
[$read_gate findITerm X] connect [odb::dbNet_create $db_block u_estimate.u_mem.read_gated]
[$read_register findITerm D] connect [[$read_gate findITerm X] getNet]

foreach {gate register} [list $write_gate $write_register $read_gate $read_register] {
  $gate setLocation {*}[$register getLocation]
  $gate setPlacementStatus PLACED
  lappend new_insts $gate
}
global_connect

# Fill is taken out within a reach of the new cells, and the new cells are
# legalized into the free sites. Fill that does not overlap a new cell goes
# back under its own name, and the gaps are filled at the end.
set fill_reach 50.0
proc legalize {insts} {
  set db_block [ord::get_db_block]
  set reach [expr {round($::fill_reach * $::dbu)}]
  set points {}
  foreach inst $insts {
    lappend points [$inst getLocation]
  }
  set points [lsort -unique $points]
  set removed {}
  foreach fill [$db_block getInsts] {
    if {![string match sg13g2_fill* [[$fill getMaster] getName]]} {
      continue
    }
    set box [$fill getBBox]
    foreach point $points {
      lassign $point x y
      if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
        lappend removed [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
        odb::dbInst_destroy $fill
        break
      }
    }
  }

  set held {}
  foreach inst [$db_block getInsts] {
    if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set restored 0
  foreach fill $removed {
    lassign $fill name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set free 1
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + $height} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr restored
    }
  }
  puts "legalized [llength $insts] cells, [expr {[llength $removed] - $restored}] of [llength $removed] fill cells out"
}

legalize $new_insts

# distance of each new register to its leaf's driver, and the free slots that
# the base held on registers-only leaves of the free clock within 50 um of the
# new registers
set near [dict create]
foreach name $new_registers {
  set inst [$db_block findInst [string map {[ \\[ ] \\]} $name]]
  lassign [location $inst] x y
  set leaf [[$inst findITerm CLK] getNet]
  lassign [location [[driver_of $leaf] getInst]] leaf_x leaf_y
  puts $leaf_report [format "placed %-44s %-34s %6.1f um" $name [$leaf getName] \
    [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
  foreach other [lsort -unique $leaves] {
    set net [$db_block findNet $other]
    if {$net eq "NULL" || ![registers_only $net] || ![from_port $net clk_core]} {
      continue
    }
    lassign [location [[driver_of $net] getInst]] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= 50} {
      dict set near $other 1
    }
  }
}
set free 0
dict for {leaf -} $near {
  set sinks [llength [[$db_block findNet $leaf] getITerms]]
  incr free [expr {$clock_max_fanout - ($sinks - 1) + [dict size [dict filter $places value "$leaf *"]]}]
}
puts $leaf_report "free slots of the base within 50 um of the new registers: $free on [dict size $near] leaves"
close $leaf_report

# the SCD pin that a scan net reaches through buffers, inverters and delay
# cells, or "" where it reaches a scan output gate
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

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# each new register goes into the chain of the nearest base register, after it
set scan_report [open $reports/eco_scan.rpt w]
puts $scan_report [format "%-44s %-50s %6s" register after um]
foreach name $new_registers {
  set inst [$db_block findInst [string map {[ \\[ ] \\]} $name]]
  lassign [location $inst] x y
  set candidates {}
  foreach register [dict values $registers] {
    lassign [location $register] register_x register_y
    lappend candidates [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $register]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance previous
    if {[clock_source [$previous findITerm CLK]] eq $chain_clock} {
      set next [next_scan_pin [[$previous findITerm Q] getNet]]
      # a spare flip-flop next in the chain is locked, so its scan input stays as it is
      if {$next ne "" && ![[$next getInst] isDoNotTouch]} {
        break
      }
    }
  }
  set data [$next getNet]
  $next disconnect
  [$inst findITerm SCD] connect $data
  $next connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  puts $scan_report [format "%-44s %-50s %6.1f" $name [string map {\\ {}} [$previous getName]] $distance]
}
close $scan_report

# unchanged instances and nets are kept out of repair
foreach inst [$db_block getInsts] {
  if {$inst ni $new_insts && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$db_block getNets] {
  if {[dict exists $base_pins [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# base nets that the new loads put over the fanout limit are repaired too
foreach net [$db_block getNets] {
  if {[$net isDoNotTouch] && [llength [$net getITerms]] - 1 > $fanout_limit && [from_port $net clk_core] == 0} {
    $net setDoNotTouch 0
    puts "over the fanout limit: [$net getName]"
  }
}

# A base net that takes new loads is repaired too, with a tenth of its
# capacitance limit in hand for the routed wires: in run 42c1 the flags took
# pass_start to 0.31 pF against its limit of 0.30 pF once routed.
foreach inst [$db_block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" &&
        [from_port $net clk_core] == 0 && [from_port $net clk_reg] == 0} {
      $net setDoNotTouch 0
    }
  }
}

# repair of the new nets alone, because the base is dont_touch; a resized
# cell can come back as a new object, so the new cells are found again by name
estimate_parasitics -placement
repair_design -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
set new_insts {}
foreach inst [$db_block getInsts] {
  if {![dict exists $base_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
legalize $new_insts
foreach inst [$db_block getInsts] {
  $inst setDoNotTouch [dict exists $base_dont_touch inst:[$inst getName]]
}
foreach net [$db_block getNets] {
  $net setDoNotTouch [dict exists $base_dont_touch net:[$net getName]]
}

# chains of the revision, traced from their scan inputs
set chains [open $base/reports/scan_chains.rpt]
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

# new routes for the nets whose pins changed
set touched 0
foreach net [$db_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[dict exists $base_pins [$net getName]] && [dict get $base_pins [$net getName]] eq [lsort $pins]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "nets to route: $touched"
global_route -end_incremental

detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -droute_end_iter $route_iterations
# diodes where the router could not jump a layer, as at the base's route stage: flag nets of the
# change broke the Metal4 antenna rule in run 43 and on the layout of bc1377e
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $reports/eco_antennas.rpt

foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $base_locked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# fill in the gaps that the new cells left
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "released [release_spare_outputs] spare outputs"

source $env(FLOW_DIR)/min_area.tcl
close_min_area $reports/eco_final_drc.rpt

write_stage 6_final
write_verilog $results/6_final.v

# extracted from the DEF and scaled by corner, as the base's finish stage does
file delete $results/6_final.spef
exec env EXTRACT_DEF=$results/6_final.def EXTRACT_SPEF=$results/6_final.spef \
  openroad -no_splash -no_init -exit $env(FLOW_DIR)/extract.tcl > $results/logs/6_extract.log 2>@1
read_extraction $results/6_final.spef

set timing_tag eco
source $env(FLOW_DIR)/timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
enable_slacks $reports/eco_enable_slack_after.rpt

# instances added and moved against the base
set added [dict create]
set moved 0
set fill_added 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $base_insts $name]} {
    if {[dict get $base_insts $name] ne [$inst getLocation]} {
      incr moved
    }
  } elseif {[string match sg13g2_fill* $master]} {
    incr fill_added
  } else {
    dict incr added $master
  }
}
set removed 0
set fill_removed 0
dict for {name place} $base_insts {
  if {[$db_block findInst $name] ne "NULL"} {
    continue
  }
  if {[dict exists $base_fill $name]} {
    incr fill_removed
  } else {
    incr removed
  }
}
set out [open $reports/eco_changes.rpt w]
set total 0
dict for {master count} $added {
  puts $out [format "added %-24s %4d" $master $count]
  incr total $count
}
puts $out "added cells $total"
puts $out "moved cells $moved"
puts $out "removed cells $removed"
puts $out "fill cells removed $fill_removed, added $fill_added"
puts $out "rerouted nets $touched"
close $out

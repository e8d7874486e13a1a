# The router leaves, now and then, a via stack on a spare tie net with only
# the vias' enclosures on Metal2, under the minimum area (runs 43 and 45).
# Each such violation gets a wire on its own net along the layer's direction,
# from the middle of the violation and as long as the minimum area needs. The
# check then runs again, and what it still finds is left to the sign-off.
proc close_min_area {report} {
  drt::check_drc -output_file $report
  set in [open $report]
  set markers [regexp -all -inline {violation type: Min Area\s+srcs: net:(\S+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} [read $in]]
  close $in
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {match name x1 y1 x2 y2 layer_name} $markers {
    set net [[ord::get_db_block] findNet $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set length [expr {int(ceil(double([$layer getArea]) / [$layer getWidth] / 10.0)) * 10}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    if {[$layer getDirection] eq "VERTICAL"} {
      $encoder addPoint $x [expr {$y + $length}]
    } else {
      $encoder addPoint [expr {$x + $length}] $y
    }
    $encoder end
    puts "minimum area: $name on $layer_name, [expr {$length / double($dbu)}] um of wire from [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  drt::check_drc -output_file $report
  set in [open $report]
  puts "router check after the minimum-area wires: [regexp -all {violation type:} [read $in]] violations"
  close $in
}

source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_clock

# routing is done, so the spares' outputs are open to a later change
source $env(FLOW_DIR)/spares.tcl
puts "released [release_spare_outputs] spare outputs"

# The router leaves a via stack on a spare tie net now and then with only
# the vias' enclosures on Metal2, under the minimum area (runs 43 and 45).
# Each such violation gets a wire on its own net along the layer's direction,
# from the middle of the violation, as long as the minimum area needs, and
# the check must then come out clean.
drt::check_drc -output_file $reports/final_drc.rpt
set in [open $reports/final_drc.rpt]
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
drt::check_drc -output_file $reports/final_drc.rpt
set in [open $reports/final_drc.rpt]
set left [regexp -all {violation type:} [read $in]]
close $in
if {$left} {
  error "the router check finds $left violations on the final layout; see $reports/final_drc.rpt"
}

# the final database and netlist are written before extraction
write_stage 6_final
write_verilog $results/6_final.v

# The wires are extracted by OpenROAD from the DEF, as the sign-off extracts
# them. The layout tool's own extractor read 0.07 fF more on every pin, which
# took 0.10 ns from the worst setup path of run 08.
file delete $results/6_final.spef
exec env EXTRACT_DEF=$results/6_final.def EXTRACT_SPEF=$results/6_final.spef \
  openroad -no_splash -no_init -exit $env(FLOW_DIR)/extract.tcl > $results/logs/6_extract.log 2>@1
read_extraction $results/6_final.spef

# port budgets count from the mean clock arrival, so the constraints are read
# again on the extracted wires, and the wires once more after them
read_sdc -mode func $env(FLOW_SDC)
read_sdc -mode shift $env(FLOW_SDC_SHIFT)
read_extraction $results/6_final.spef

set timing_tag final
source $env(FLOW_DIR)/timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

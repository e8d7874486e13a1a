source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 5_route
set_routing_layers -signal $signal_layers -clock $clock_layers
source $env(FLOW_DIR)/clock.tcl

# targets of the plan, at the slow corner
set max_insertion 2.0
lassign $sram_clock_window lead_low lead_high
# Leads are held 0.02 ns inside the window, because the clip-status change
# routes nets again beside them, and in run 46 it moved one by 9 ps.
set lead_guard 0.02
set lead_low [expr {$lead_low + $lead_guard}]
set lead_high [expr {$lead_high - $lead_guard}]
set tap_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A lead outside those bounds is brought 0.05 ns inside the nearer one and no
# further, because the lead also sets the macro's input hold. Aimed at the
# middle, the estimate memory of run 14 lost 0.056 ns of data hold at fast.
set lead_margin 0.05

# wires extracted from the DEF as the finish stage does, scaled by corner
proc extract_routes {name} {
  exec env EXTRACT_DEF=$::results/$name.def EXTRACT_SPEF=$::results/$name.spef \
    openroad -no_splash -no_init -exit $::env(FLOW_DIR)/extract.tcl > $::results/logs/${name}_extract.log 2>@1
  read_extraction $::results/$name.spef
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_gate {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [get_property $cell is_clock_gate]
}

# register clock pins later than the limit, the SRAM clock pins apart
proc late_registers {limit} {
  set late {}
  foreach clock {clk_core clk_reg} {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $limit} {
        lappend late [list $arrival $inst]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $late]
}

# the clock gate nearest above a register, through buffers and inverters
proc gate_above {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Lead cells are found by their place, not their names: the trim cell drives
# the macro clock pin alone, and the strong cell drives the trim cell alone.
proc sole_driver {iterm} {
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "" || [llength [$net getITerms]] != 2 || ![is_repeater [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

proc sram_leads {} {
  set leads {}
  foreach macro [macros] {
    lappend leads [list $macro [lead_now $macro [pin_registers $macro]]]
  }
  return $leads
}

proc record {out label} {
  puts $out [format "%-8s latest register %.3f" $label [lindex [late_registers 0] 0 0]]
  foreach pair [sram_leads] {
    lassign $pair macro lead
    puts $out [format "%-8s lead %-40s %.3f" $label [string map {\\ {}} [$macro getName]] $lead]
  }
}

# Each trim cell and strong cell pair is timed in place on the extracted wires
# of the nets around it, and the pair nearest the aim is kept.
# A lead inside the window beats one outside it, and between two on the same
# side of that line the one nearer the aim wins. By distance alone, reference
# bank 2 of run 36m kept 0.878 ns on one delay cell over a lead inside the
# window on the next slower one.
proc lead_better {lead best aim} {
  set inside [expr {$lead >= $::lead_low && $lead <= $::lead_high}]
  set best_inside [expr {$best >= $::lead_low && $best <= $::lead_high}]
  if {$inside != $best_inside} {
    return $inside
  }
  return [expr {abs($lead - $aim) < abs($best - $aim)}]
}

proc retrim {macro trim tap trim_cells tap_cells aim} {
  set flops [pin_registers $macro]
  set best {}
  foreach tap_cell $tap_cells {
    replace_cell [$tap getName] $tap_cell
    foreach trim_cell $trim_cells {
      replace_cell [$trim getName] $trim_cell
      set lead [lead_now $macro $flops]
      if {![llength $best] || [lead_better $lead [lindex $best 0] $aim]} {
        set best [list $lead $tap_cell $trim_cell]
      }
    }
  }
  lassign $best lead tap_cell trim_cell
  replace_cell [$tap getName] $tap_cell
  replace_cell [$trim getName] $trim_cell
  return $best
}

# a second trim cell at a macro's clock pin, kept only where it brings the
# lead inside the window, with the lead that it gives
proc second_trim {macro trim_cells aim} {
  set flops [pin_registers $macro]
  set clock_pin [$macro findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set dbu [[ord::get_db_block] getDefUnits]
  set name [[insert_lead_cell $macro [lindex $trim_cells 0] lead_second [expr {$pin_x / double($dbu)}] \
    [expr {$pin_y / double($dbu)}]] getName]
  set best {}
  foreach master $trim_cells {
    replace_cell $name $master
    set lead [lead_now $macro $flops]
    if {![llength $best] || [lead_better $lead [lindex $best 0] $aim]} {
      set best [list $lead $master]
    }
  }
  lassign $best lead master
  if {$lead < $::lead_low || $lead > $::lead_high} {
    remove_lead_cell $macro [[ord::get_db_block] findInst $name]
    return ""
  }
  replace_cell $name $master
  return [list [[ord::get_db_block] findInst $name] $lead]
}

# A macro that the lead trim left on a strong cell alone has that one cell
# resized, among the strong cells and the trim cells.
proc retrim_single {macro cell cells aim} {
  set flops [pin_registers $macro]
  set best {}
  foreach master $cells {
    replace_cell [$cell getName] $master
    set lead [lead_now $macro $flops]
    if {![llength $best] || [lead_better $lead [lindex $best 0] $aim]} {
      set best [list $lead $master]
    }
  }
  replace_cell [$cell getName] [lindex $best 1]
  return $best
}

# Only the cells that move or change size are legalized, with every other
# cell locked, and the fill is drawn again around them.
proc legalize {cells fill_cells} {
  if {![llength $cells]} {
    return
  }
  remove_fillers
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  filler_placement $fill_cells
  check_placement
}

# Registers over the insertion limit take their clock gate one level up the
# tree, onto the net that feeds the gate's own buffer, which must have room
# for one more load.
proc raise_gates {registers max_fanout out} {
  set gates {}
  foreach pair $registers {
    lassign $pair arrival register
    set gate [gate_above $register]
    if {$gate eq ""} {
      puts $out [format "late %s %.3f: no clock gate above it" [$register getName] $arrival]
    } elseif {$gate ni $gates} {
      lappend gates $gate
    }
  }
  set nets {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set home [$clock_pin getNet]
    set driver [driver_of $home]
    # a gate below another gate has no buffer input above it
    set input [expr {$driver eq "" ? "NULL" : [[$driver getInst] findITerm A]}]
    set upper [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set sole [expr {[llength [$home getITerms]] <= 2}]
    if {$upper eq "NULL" || (!$sole && [llength [$upper getITerms]] - 1 >= $max_fanout)} {
      puts $out "gate [$gate getName]: no room above [$home getName]"
      continue
    }
    # A net that a clock gate drives has only the gate's weak output: in run
    # 45 a lane's result gate raised onto its lane gate's output made 358
    # registers 0.63 ns later.
    set above [driver_of $upper]
    if {$above ne "" && [is_gate [$above getInst]]} {
      puts $out "gate [$gate getName]: [$upper getName] above it is a clock gate's output"
      continue
    }
    # A gate that is the only load of its buffer takes the buffer's place.
    if {$sole} {
      set buffer [$driver getInst]
      if {[$buffer isDoNotTouch]} {
        puts $out "gate [$gate getName]: sole load of [$buffer getName], which is locked"
        continue
      }
      puts $out "gate [$gate getName]: in place of [$buffer getName] on [$upper getName]"
      $clock_pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $home
      $clock_pin connect $upper
      lappend nets $upper
      lappend ::raised_in_place $gate
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    puts $out "gate [$gate getName]: from [$home getName] to [$upper getName]"
    lappend nets $home $upper
  }
  return $nets
}

# Each pass measures the extracted routes and changes only what lies outside
# the targets. Later passes take what the reroutes of the earlier ones pushed
# out: in run 45 the third measurement still had a lead and the latest
# registers 3 ps outside their targets, and no pass was left to change them.
set out [open $reports/routed_clock.rpt w]
set stage 5_route
set last_pass 4
for {set pass 0} {$pass <= $last_pass} {incr pass} {
  extract_routes $stage
  record $out "pass $pass"
  set leads {}
  foreach pair [sram_leads] {
    lassign $pair macro lead
    if {$lead < $lead_low || $lead > $lead_high} {
      lappend leads $pair
    }
  }
  set late [late_registers $max_insertion]
  if {$pass == $last_pass || (![llength $leads] && ![llength $late])} {
    break
  }

  set cells {}
  set nets {}
  global_route -start_incremental

  # lead cells of the macros outside the window
  foreach pair $leads {
    lassign $pair macro lead
    set trim [sole_driver [$macro findITerm A_CLK]]
    set tap [expr {$trim eq "" ? "" : [sole_driver [$trim findITerm A]]}]
    set aim [expr {$lead > $lead_high ? $lead_high - $lead_margin : $lead_low + $lead_margin}]
    if {$trim ne "" && $tap eq "" && [string match lead* [$trim getName]]} {
      set was [[$trim getMaster] getName]
      lassign [retrim_single $macro $trim [concat $tap_drivers $clock_lead_buffers] $aim] achieved master
      puts $out [format "lead %s %.3f: %s to %s, %.3f on the old wires" [$macro getName] $lead $was $master \
        $achieved]
      lappend cells $trim
      foreach iterm [$trim getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      continue
    }
    if {$tap eq ""} {
      puts $out [format "lead %s %.3f: no lead cells to resize" [$macro getName] $lead]
      continue
    }
    # The strong cell keeps its size, because resizing it routes the tree net
    # that it hangs from again: in run 32 a buf_16 there and the new route of
    # that net took 0.16 ns from every register below it, and the lead of
    # reference bank 6 fell from 0.806 to 0.438 ns on a detour.
    set was "[[$tap getMaster] getName] [[$trim getMaster] getName]"
    lassign [retrim $macro $trim $tap $clock_lead_buffers [list [[$tap getMaster] getName]] $aim] \
      achieved tap_cell trim_cell
    puts $out [format "lead %s %.3f: %s to %s %s, %.3f on the old wires" [$macro getName] $lead $was \
      $tap_cell $trim_cell $achieved]
    lappend cells $trim
    # A lead that the slowest trim cell leaves over the window takes a second
    # trim cell at the pin, the one that brings it inside nearest the aim.
    if {$achieved > $lead_high} {
      set extra [second_trim $macro $clock_lead_buffers $aim]
      if {$extra ne ""} {
        lassign $extra cell achieved
        puts $out [format "lead %s: second trim cell %s, %.3f on the old wires" [$macro getName] \
          [[$cell getMaster] getName] $achieved]
        lappend cells $cell
        lappend nets [[$cell findITerm A] getNet] [[$cell findITerm X] getNet]
      }
    }
    foreach iterm [$trim getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }

  set raised_in_place {}
  lappend nets {*}[raise_gates $late $clock_max_fanout $out]
  lappend cells {*}$raised_in_place
  if {![llength $nets]} {
    global_route -end_incremental
    break
  }

  # new routes for the touched nets alone
  legalize $cells $fill_cells
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  detailed_route -output_drc $reports/routed_clock_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -droute_end_iter $route_iterations
  # a lead net routed again can break the antenna rule (run 45), so diodes go
  # in as at the route stage
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  filler_placement $fill_cells
  check_antennas -report_file $reports/routed_clock_antennas.rpt
  set stage 5_1_clock
  write_stage $stage
}
puts $out [format "leads outside %s to %s ns: %d, registers over %s ns: %d" $lead_low $lead_high \
  [llength $leads] $max_insertion [llength $late]]

# master and place of every cell, and the nets that have wires, to find
# what a repair changes
proc layout_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set wired [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
  return [list $cells $wired]
}

# Cells that a repair added, resized or moved are legalized with every other
# cell locked, and only their nets and those whose wires the repair removed
# are routed again. The fill comes out before a repair, so that it finds room.
proc reroute_changed {before out label} {
  lassign $before states wired
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] ||
        [dict get $states $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend cells $inst
    }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" && [dict exists $wired [$net getName]]} {
      lappend nets $net
    }
  }
  puts $out "$label: [llength $cells] cells added, resized or moved, [llength $nets] nets unwired"
  if {![llength $cells] && ![llength $nets]} {
    filler_placement $::fill_cells
    global_route -end_incremental
    return 0
  }
  if {[llength $cells]} {
    legalize $cells $::fill_cells
  } else {
    filler_placement $::fill_cells
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  detailed_route -output_drc $::reports/routed_clock_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -droute_end_iter $::route_iterations
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin $::antenna_margin
  filler_placement $::fill_cells
  check_antennas -report_file $::reports/routed_clock_antennas.rpt
  write_stage 5_1_clock
  return 1
}

# The test controls are constants in both modes, so no repair has timed the
# test-enable net that spans the die to the clock gates. Its slew is repaired
# here on the extracted wires, with the constants lifted.
extract_routes $stage
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports $test_controls]
}
set_mode func
remove_fillers
set before [layout_state]
global_route -start_incremental
repair_design
if {[reroute_changed $before $out "test-control repair"]} {
  set stage 5_1_clock
}

# Setup is repaired again on the extracted routes, to a margin over the
# target, because a detour that the global routes did not show costs up to
# 0.2 ns. In run 38a a lane's term register took 775 um round a reference
# bank where run 36m took 308 um, and the lane's sum lost 0.12 ns.
extract_routes $stage
read_sdc -mode func $env(FLOW_SDC)
read_sdc -mode shift $env(FLOW_SDC_SHIFT)
set_mode func
read_extraction $results/$stage.spef
remove_fillers
set before [layout_state]
global_route -start_incremental

# The layout tool's repair may retouch the built clock tree unless its
# options in tools/ say otherwise. Both the setup and the hold repair below
# take their options from there.
set extracted_setup_options {}
set extracted_hold_options {}
if {[info exists env(FLOW_TOOL_OPTIONS)]} {
  source $env(FLOW_TOOL_OPTIONS)
}
set extracted_setup [worst_slack -max -corner slow]
puts $out [format "extracted setup before repair: %.3f ns (margin %.3f ns)" $extracted_setup $extracted_setup_margin]
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 3 \
  > $reports/extracted_setup_before_repair.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {input_pins fanout cap slew} \
  -digits 3 >> $reports/extracted_setup_before_repair.rpt
if {$extracted_setup < $extracted_setup_margin} {
  repair_timing -setup -setup_margin $extracted_setup_margin {*}$extracted_setup_options
  if {[reroute_changed $before $out "setup repair"]} {
    set stage 5_1_clock
  }
} else {
  puts $out "setup repair: not needed"
  reroute_changed $before $out "setup repair"
}

# Hold is repaired again on the extracted routes. The route stage repairs it
# on global routes, whose clock wires differ from the extraction: in run 25
# they read the SRAM clock leads up to 0.1 ns longer, and the macro data pins
# and a scan input came out up to 0.04 ns under the margin at the fast corner.
extract_routes $stage
read_sdc -mode func $env(FLOW_SDC)
read_sdc -mode shift $env(FLOW_SDC_SHIFT)
set_mode func
read_extraction $results/$stage.spef
remove_fillers
set before [layout_state]
global_route -start_incremental

# The layout tool's repair also pads ends that already meet the margin, for
# wires still to come. Here no wires are to come, and in run 26b that padding
# took 555 buffers for 11 ends under the margin (run 30).
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard {*}$extracted_hold_options
if {[reroute_changed $before $out "hold repair"]} {
  set stage 5_1_clock
}
close $out
if {$stage eq "5_route"} {
  write_stage 5_1_clock
}

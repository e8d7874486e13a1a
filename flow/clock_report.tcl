source $env(FLOW_DIR)/$env(FLOW_BLOCK)/settings.tcl
set results $env(FLOW_RESULTS)
set mode $env(CLOCK_MODE)
set corner $env(CLOCK_CORNER)

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Only one corner is read, because pin properties give the worst over every
# scene of a session and would hide the other corners.
set views {
  slow    {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view
# cells by the platform's Liberty, as the flow and the sign-off read them
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_view.lib
}

# routed design, mode constraints with propagated clocks, extracted wires
# scaled for the corner
read_db $results/6_final.odb
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $env(FLOW_SDC)
} else {
  read_sdc $env(FLOW_SDC_SHIFT)
}
read_spef $results/6_final_$corner.spef

set db_block [ord::get_db_block]
set out [open $env(CLOCK_REPORT) w]
puts $out "scene $mode $corner"

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc number {pin property} {
  if {![string match _*_p_Pin $pin]} {
    set pin [get_pins $pin]
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "[get_full_name $pin] has no $property"
  }
  return $value
}

proc arrival {pin} {
  return [number $pin arrival_max_rise]
}

# kind of each master: register, gate, buffer, delay, inverter or logic
set kinds [dict create]
proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::kinds $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    } elseif {[string match sg13g2_dlygate* $master]} {
      set kind delay
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
    dict set ::kinds $master $kind
  }
  return [dict get $::kinds $master]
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

set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts $out "macros [llength $macros]"

# insertion delay and skew, registers apart from the SRAM clock pins
set sram_pins {}
foreach macro $macros {
  lappend sram_pins [string map {\\ {}} [pin_name [$macro findITerm A_CLK]]]
}
foreach clock {clk_core clk_reg} {
  set registers {}
  set srams {}
  foreach clock_pin [all_registers -clock_pins -clock $clock] {
    set pin [string map {\\ {}} [get_full_name $clock_pin]]
    if {$pin in $sram_pins} {
      lappend srams [list [arrival $clock_pin] $pin]
    } else {
      lappend registers [list [arrival $clock_pin] $pin]
    }
  }
  puts $out "sinks $clock [llength $registers] [llength $srams]"
  if {![llength $registers]} {
    error "no registers on $clock"
  }
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  puts $out [format "insertion %s registers %.3f %s" $clock $latest $latest_pin]
  if {[llength $srams]} {
    lassign [lindex [lsort -real -index 0 $srams] end] sram_latest sram_pin
    puts $out [format "insertion %s srams %.3f %s" $clock $sram_latest $sram_pin]
  }
  puts $out [format "skew %s %.3f %s %s" $clock [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

# registers at each macro's pins, through buffers, inverters and delay cells
proc trace_back {iterm cells} {
  upvar $cells found
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set kind [kind_of $inst]
    if {$kind eq "register"} {
      return $inst
    }
    if {$kind ni {buffer delay inverter}} {
      return ""
    }
    dict set found [$inst getName] $kind
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc trace_forward {iterm} {
  set flops {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set kind [kind_of $inst]
      if {$kind eq "register"} {
        lappend flops $inst
      } elseif {$kind in {buffer delay inverter}} {
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
  return $flops
}

set groups {A_ADDR address A_DIN data A_MEN enable A_WEN enable A_REN enable}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set flops {}
  set slacks [dict create address {} data {} enable {}]
  set cells [dict create address {} data {} enable {}]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_base [lindex [split [[$iterm getMTerm] getName] {[}] 0]
    if {$pin_base eq "A_DOUT"} {
      lappend flops {*}[trace_forward $iterm]
      continue
    }
    if {![dict exists $groups $pin_base]} {
      continue
    }
    set group [dict get $groups $pin_base]
    set found [dict get $cells $group]
    set flop [trace_back $iterm found]
    dict set cells $group $found
    if {$flop eq ""} {
      error "[pin_name $iterm] is not driven by a register"
    }
    lappend flops $flop
    set pin [pin_name $iterm]
    dict lappend slacks $group [list [number $pin slack_min] [string map {\\ {}} $pin]]
  }

  # lead of the clock pin over the mean of its registers
  set flops [lsort -unique $flops]
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [arrival [pin_name [$flop findITerm CLK]]]}]
  }
  set mean [expr {$sum / [llength $flops]}]
  set clock_arrival [arrival [pin_name [$macro findITerm A_CLK]]]
  puts $out [format "lead %s %d %.3f %.3f %.3f" $name [llength $flops] $mean $clock_arrival \
    [expr {$mean - $clock_arrival}]]
  puts $out [format "sram_slew %s %.3f" $name \
    [get_property [get_pins [pin_name [$macro findITerm A_CLK]]] slew_max_rise]]

  # hold slack and padding cells of each pin group
  foreach group {address data enable} {
    set worst [lindex [lsort -real -index 0 [dict get $slacks $group]] 0]
    set buffers 0
    set delays 0
    dict for {cell kind} [dict get $cells $group] {
      if {$kind eq "delay"} {
        incr delays
      } else {
        incr buffers
      }
    }
    puts $out [format "hold %s %s %d %.3f %d %d %s" $name $group [llength [dict get $slacks $group]] \
      [lindex $worst 0] $buffers $delays [lindex $worst 1]]
  }
}

# clock nets from the ports through buffers, inverters, delay cells and gates
set tree_nets {}
set seen [dict create]
set nets {}
foreach port {clk_core clk_reg} {
  lappend nets [[$db_block findBTerm $port] getNet]
}
set largest 0
set largest_net ""
set unloaded {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  lappend tree_nets $net
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set kind [kind_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {($kind in {buffer delay inverter} && $pin eq "A") || ($kind eq "gate" && $pin eq "CLK")} {
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
      } else {
        lappend unloaded $inst
      }
    }
  }
  if {$loads == 0} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend unloaded [$driver getInst]
    }
  }
  if {$loads > $largest} {
    set largest $loads
    set largest_net [$net getName]
  }
}
puts $out "fanout [llength $tree_nets] $largest $largest_net"

# tree cells that drive no sink
set unloaded [lsort -unique $unloaded]
foreach inst $unloaded {
  puts $out "unloaded_cell [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
}
puts $out "unloaded [llength $unloaded]"

# spare flip-flops, each a sink of the free core clock through buffers alone
set spares 0
set spares_free 0
foreach inst [$db_block getInsts] {
  if {![string match spare_* [$inst getName]] || [kind_of $inst] ne "register"} {
    continue
  }
  incr spares
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      if {[[lindex [$net getBTerms] 0] getName] eq "clk_core"} {
        incr spares_free
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || [kind_of [$driver getInst]] ni {buffer inverter}} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
puts $out "spares $spares $spares_free"

# slew at every pin of those nets against its limit, Liberty's and the SDC's
set rows $env(CLOCK_REPORT).slew
set pins 0
set worst_margin 1e9
set worst ""
set over {}
foreach net $tree_nets {
  report_check_types -max_slew -net [get_nets [$net getName]] -max_count 1000 -digits 3 \
    -no_line_splits > $rows
  set file [open $rows]
  set listed [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin limit slew]} {
      dict set listed $pin [list $slew $limit]
    }
  }
  close $file
  foreach iterm [$net getITerms] {
    set pin [string map {\\ {}} [pin_name $iterm]]
    if {![dict exists $listed $pin]} {
      error "no slew check at $pin"
    }
    lassign [dict get $listed $pin] slew limit
    incr pins
    if {$limit - $slew < $worst_margin} {
      set worst_margin [expr {$limit - $slew}]
      set worst [list $slew $limit $pin]
    }
    if {$slew > $limit} {
      lappend over [list $pin $slew $limit]
    }
  }
}
file delete $rows
lassign $worst slew limit pin
puts $out [format "slew %d %.3f %.3f %s" $pins $slew $limit $pin]
foreach row $over {
  puts $out [format "slew_over %s %.3f %.3f" {*}$row]
}

puts $out "end $mode $corner"
close $out

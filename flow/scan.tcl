# each flip-flop becomes the scan flip-flop of the same drive, with its
# connections; the swap needs a new instance because the pin sets differ
proc replace_scan_flops {} {
  set db [ord::get_db]
  set db_block [ord::get_db_block]
  set count 0
  foreach inst [$db_block getInsts] {
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    set name [$inst getName]
    set region [$inst getRegion]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $db_block [$db findMaster sg13g2_s$kind] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    incr count
  }
  puts "scan flops: $count"
}

# the clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc net_of {db_block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {db_block port} {
  set bterm [$db_block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block $port]
    $bterm connect $net
  }
  return $net
}

# chains by location: the core clock's flops in balanced vertical stripes,
# each walked as a serpentine, and one chain for the register clock
proc stitch_scan_chains {chain_count core_clock register_clock first_stage_patterns gate_pattern report} {
  set db_block [ord::get_db_block]
  set flops [dict create $core_clock {} $register_clock {}]
  foreach inst [$db_block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
      error "scan flop [$inst getName] on clock '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
  }

  set chains {}
  set core_flops [lsort -integer -index 1 [dict get $flops $core_clock]]
  set total [llength $core_flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lsort -integer -index 2 [lrange $core_flops $first $last]]
    if {$chain % 2} {
      set stripe [lreverse $stripe]
    }
    lappend chains $core_clock $stripe
  }
  lappend chains $register_clock [lsort -integer -index 2 [dict get $flops $register_clock]]

  set scan_enable [port_net $db_block scan_en]
  set out [open $report w]
  puts $out [format "%-6s %-10s %7s  %s" chain clock length last]
  set index 0
  foreach {clock members} $chains {
    set insts {}
    foreach member $members {
      lappend insts [lindex $member 0]
    }

    # a synchronizer's first stage never ends a chain
    set tail ""
    for {set position [expr {[llength $insts] - 1}]} {$position >= 0} {incr position -1} {
      set name [string map {\\ {}} [[lindex $insts $position] getName]]
      set first_stage 0
      foreach pattern $first_stage_patterns {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        set tail $position
        break
      }
    }
    if {$tail eq ""} {
      error "chain $index holds only synchronizer first stages"
    }
    set insts [concat [lreplace $insts $tail $tail] [list [lindex $insts $tail]]]

    set previous [port_net $db_block scan_in\[$index\]]
    foreach inst $insts {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [net_of $db_block [$inst findITerm Q] [$inst getName]_scan]
    }

    set output [port_net $db_block scan_out\[$index\]]
    set gate ""
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match $gate_pattern [$gate getName]]} {
      error "scan_out\[$index\] is not driven by a scan output gate"
    }
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $previous

    puts $out [format "%-6d %-10s %7d  %s" $index $clock [llength $insts] [[lindex $insts end] getName]]
    incr index
  }
  close $out
}

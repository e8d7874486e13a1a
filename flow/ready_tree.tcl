# wgt_ready loads the weight output register directly, so its fanout is built
# as at most two levels of buffers under the gate that decodes it, in place of the
# chain of single buffers that repair made for the fanout limit (1.55 ns at
# slow in run 26)

# loads behind a net, through buffers only, and the buffers passed
proc loads_through_buffers {net loads_name buffers_name} {
  upvar $loads_name loads $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      loads_through_buffers [[$inst findITerm X] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm $ready_tree_port] getNet]
set decoders {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set input_buffer [$iterm getInst]
  foreach load [[[$input_buffer findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend decoders [$load getInst]
    }
  }
}

foreach decoder [lsort -unique $decoders] {
  set output ""
  foreach iterm [$decoder getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set loads {}
  set buffers {}
  loads_through_buffers $output loads buffers
  if {[llength $loads] <= $ready_tree_fanout} {
    continue
  }

  # the repair chain comes out, its loads back on the decoder's net
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # loads split by place into groups of at most the fanout, one buffer
  # each, and the buffers grouped once more when there are over the fanout
  set decoder_name [string map {\\ {}} [$decoder getName]]
  set level_loads $loads
  set level 0
  while {[llength $level_loads] > $ready_tree_fanout} {
    if {$level == 2} {
      error "[$output getName]: [llength $loads] loads need more than two levels"
    }
    set count [expr {([llength $level_loads] + $ready_tree_fanout - 1) / $ready_tree_fanout}]
    set placed {}
    foreach load $level_loads {
      lassign [[$load getInst] getLocation] x y
      lappend placed [list $load $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set next_loads {}
    for {set group 0} {$group < $count} {incr group} {
      set first [expr {$group * [llength $placed] / $count}]
      set last [expr {($group + 1) * [llength $placed] / $count - 1}]
      set members [lrange $placed $first $last]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set name ${ready_tree_port}_tree_${level}_$group
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ready_tree_buffer] $name]
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $output
      [$buffer findITerm X] connect $net
      foreach member $members {
        set load [lindex $member 0]
        $load disconnect
        $load connect $net
      }
      $net setDoNotTouch 1
      lappend next_loads [$buffer findITerm A]
    }
    set level_loads $next_loads
    incr level
  }
  $output setDoNotTouch 1
  puts "$ready_tree_port: $decoder_name drives [llength $loads] loads through $level levels of buffers,\
    [llength $buffers] repair buffers removed"
}
global_connect

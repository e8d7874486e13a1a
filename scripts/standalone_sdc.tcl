#!/usr/bin/env tclsh

proc usage {} {
  puts stderr "usage: standalone_sdc.tcl SDC REFERENCES OUT \[-no_driving_cell\] \[-at_clock_port\] \[-boundary_only\]\
 \[-note TEXT\]...\nREFERENCES holds a clock name and its reference pin on each line."
  exit 2
}

if {[llength $argv] < 3} usage
lassign $argv sdc_path reference_path out_path
set drop_driving_cell 0
set at_clock_port 0
set boundary_only 0
set notes {}
for {set index 3} {$index < [llength $argv]} {incr index} {
  switch -- [lindex $argv $index] {
    -no_driving_cell { set drop_driving_cell 1 }
    -at_clock_port { set at_clock_port 1 }
    -boundary_only { set boundary_only 1 }
    -note { lappend notes [lindex $argv [incr index]] }
    default usage
  }
}

set references [dict create]
set file [open $reference_path]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set references {*}$line
  }
}
close $file

# The SDC runs in an interpreter of its own, in which object queries return
# tokens that lists of them keep whole, and the constraint commands are only
# recorded. Sign-off's mean clock arrival procedures give way to the measured
# reference pins.
set queries {
  get_ports ports get_pins pins get_cells cells get_clocks clocks get_nets nets
  get_lib_cells lib_cells
}
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_case_analysis set_timing_derate set_driving_cell
  set_drive set_input_transition set_load set_max_fanout set_max_transition set_max_capacitance
  set_max_delay set_min_delay set_false_path set_multicycle_path set_input_delay set_output_delay
  set_disable_timing set_clock_gating_check set_ideal_network set_dont_touch
}

set reader [interp create]
set records {}
set lines_of [dict create]

proc token_query {kind args} {
  set hierarchical [expr {"-hierarchical" in $args}]
  set patterns [lindex [lsearch -all -inline -not -regexp $args {^-}] end]
  set kind_tag [expr {$hierarchical ? "$kind/h" : $kind}]
  lmap pattern $patterns { list OBJECT $kind_tag $pattern }
}

proc record {command args} {
  set where {}
  for {set level [$::reader eval {info frame}]} {$level > 0} {incr level -1} {
    set frame [$::reader eval [list info frame $level]]
    if {[dict get $frame type] eq "source"} {
      set where [list [dict get $frame file] [dict get $frame line]]
      break
    }
  }
  lappend ::records [list $command $args $where]
  return {}
}

proc reader_source {path} {
  if {[file tail $path] eq "sdc.tcl" && [string match */signoff/* $path]} {
    return
  }
  set file [open $path]
  dict set ::lines_of [file normalize $path] [split [read $file] \n]
  close $file
  $::reader invokehidden source $path
}

proc mean_arrival {clock} {
  if {![dict exists $::references $clock]} {
    error "no reference pin measured for $clock"
  }
  if {$::at_clock_port} {
    return [list -clock $clock]
  }
  list -clock $clock -reference_pin [list [list OBJECT pins [dict get $::references $clock]]]
}

foreach {query kind} $queries {
  $reader alias $query token_query $kind
}
$reader alias all_clocks apply {{} { list [list OBJECT all_clocks *] }}
$reader alias all_inputs apply {{} { list [list OBJECT all_inputs *] }}
$reader alias all_outputs apply {{} { list [list OBJECT all_outputs *] }}
$reader alias current_design apply {{args} { list [list OBJECT current_design *] }}
foreach command $sdc_commands {
  $reader alias $command record $command
}
$reader alias at_mean_arrival mean_arrival
$reader hide source
$reader alias source reader_source
$reader eval { set ::clock_tree_built 1 }

reader_source [file normalize $sdc_path]

# writing
proc flatten {word} {
  if {[llength $word] == 3 && [lindex $word 0] eq "OBJECT"} {
    return [list $word]
  }
  if {[llength $word] < 2 && $word eq [lindex $word 0]} {
    error "not an object: $word"
  }
  set items {}
  foreach item $word {
    lappend items {*}[flatten $item]
  }
  return $items
}

proc is_objects {word} {
  expr {![catch {llength $word} count] && $count > 0 && ![catch {flatten $word}]}
}

proc object_text {word} {
  set groups [dict create]
  foreach item [flatten $word] {
    dict lappend groups [lindex $item 1] [lindex $item 2]
  }
  set parts {}
  dict for {kind patterns} $groups {
    switch -- $kind {
      all_clocks - all_inputs - all_outputs - current_design { lappend parts "\[$kind\]" }
      default {
        set hierarchical [string match */h $kind]
        set name [string map {/h {}} $kind]
        set flag [expr {$hierarchical ? " -hierarchical" : ""}]
        set list [expr {[llength $patterns] == 1 ? "{[lindex $patterns 0]}" : "{[join $patterns]}"}]
        lappend parts "\[get_$name$flag $list\]"
      }
    }
  }
  if {[llength $parts] > 1} {
    return "\[list [join $parts]\]"
  }
  lindex $parts 0
}

proc names_inner_objects {words} {
  foreach word $words {
    if {[is_objects $word]} {
      foreach item [flatten $word] {
        if {[string match pins* [lindex $item 1]] || [string match cells* [lindex $item 1]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc word_text {word} {
  if {[is_objects $word]} {
    return [object_text $word]
  }
  if {[string is double -strict $word] || [regexp {^[-\w.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# The comment block above a command, with the plain Tcl lines between them
# passed over, and the line at which the block starts.
proc comment_above {where} {
  if {![llength $where]} {
    return {}
  }
  lassign $where path line
  set lines [dict get $::lines_of [file normalize $path]]
  set block {}
  set start 0
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[string match "#*" $text]} {
      set block [linsert $block 0 $text]
      set start $index
    } elseif {[llength $block] || [lindex [split $text] 0] in $::sdc_commands} {
      break
    }
  }
  if {![llength $block]} {
    return {}
  }
  list $path:$start $block
}

set out [open $out_path w]
foreach note $notes {
  puts $out "# $note"
}
set shown [dict create]
set previous_file {}
set pending {}
foreach entry $records {
  lassign $entry command words where
  set dropped [expr {($drop_driving_cell && $command eq "set_driving_cell")
    || ($boundary_only && [names_inner_objects $words])}]
  lassign [comment_above $where] key block
  if {$key ne "" && ![dict exists $shown $key]} {
    dict set shown $key 1
    set pending $block
  }
  if {$dropped} {
    continue
  }
  if {[llength $pending]} {
    puts $out ""
    puts $out [join $pending \n]
    set pending {}
  } elseif {[lindex $where 0] ne $previous_file} {
    puts $out ""
  }
  set previous_file [lindex $where 0]
  set text $command
  foreach word $words {
    append text " " [word_text $word]
  }
  puts $out $text
}
close $out

set block $env(FLOW_BLOCK)
set results $env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams $kit/sg13g2_sram

# The cells are timed with the platform's Liberty (revision 0.1.3), which the
# sign-off reads. The kit's revision 0.1.4 gives pin capacitance as a range
# whose upper end the late side takes, and on the same parasitics it read the
# worst setup path of run 08 0.27 ns slower than the sign-off.
set cell_views $env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# wire capacitance by corner, as the sign-off scales its nominal extraction
set wire_scale {slow 1.12 typical 1.0 fast 0.88}

source $env(FLOW_DIR)/$block/settings.tcl
set ::CORE_PERIOD $flow_core_period

# technology and cells
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $srams/lef/$macro.lef
}

# corners, macros at their nearest corner
define_corners slow typical fast
foreach {corner cell_corner sram_corner} {
  slow    slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C   typ_1p20V_25C
  fast    fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $cell_views/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macro_masters {
    read_liberty -corner $corner $srams/lib/${macro}_$sram_corner.lib
  }
}

# functional mode on the three corners, scan shift on the slow and fast ones
proc read_modes {} {
  set_mode func
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_DIR)/parasitics.tcl
  set_mode shift
  read_sdc $::env(FLOW_SDC_SHIFT)
  source $::env(FLOW_DIR)/parasitics.tcl
  foreach {scene cell_corner sram_corner} {
    shift_slow slow_1p08V_125C slow_1p08V_125C
    shift_fast fast_1p32V_m40C fast_1p32V_m55C
  } {
    set libraries [list $::cell_views/sg13g2_stdcell_$cell_corner.lib]
    foreach macro $::macro_masters {
      lappend libraries $::srams/lib/${macro}_$sram_corner.lib
    }
    define_scene $scene -mode shift -liberty $libraries
  }
  set_mode func
}

proc read_stage {name} {
  read_db $::results/$name.odb
  read_modes
}

# extracted parasitics, scaled for each corner and read into its scenes
proc read_extraction {nominal} {
  foreach {corner scenes} {slow {slow shift_slow} typical typical fast {fast shift_fast}} {
    set scaled [file rootname $nominal]_$corner.spef
    scale_spef $nominal $scaled [dict get $::wire_scale $corner]
    foreach scene $scenes {
      read_spef -corner $scene $scaled
    }
  }
}

proc scale_spef {nominal scaled factor} {
  set in [open $nominal]
  set out [open $scaled.tmp w]
  set found 0
  while {!$found && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    error "$nominal has no C_UNIT line"
  }
  file rename -force $scaled.tmp $scaled
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

set block $env(FLOW_BLOCK)
set results $env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams $kit/sg13g2_sram

source $env(FLOW_DIR)/$block/settings.tcl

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
  read_liberty -corner $corner $cells/lib/sg13g2_stdcell_$cell_corner.lib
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
    set libraries [list $::cells/lib/sg13g2_stdcell_$cell_corner.lib]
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

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

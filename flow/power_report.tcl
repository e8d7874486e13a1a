set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reports $env(POWER_REPORTS)
file mkdir $reports
source $env(FLOW_DIR)/$env(FLOW_BLOCK)/settings.tcl

# typical corner, cells and SRAMs
define_corners typical
read_liberty -corner typical $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_masters {
  read_liberty -corner typical $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# OpenROAD can't read the layout tool's database, so it is given the DEF
if {[info exists env(POWER_DEF)]} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_def $env(POWER_DEF)
} else {
  read_db $env(POWER_DB)
}

set clock_tree_built 1
read_sdc $env(POWER_SDC)

# extracted wires where the stage has them, else estimates from the placement
if {$env(POWER_SPEF) ne ""} {
  read_spef $env(POWER_SPEF)
} else {
  set wire_scale {typical 1.0}
  source $env(FLOW_DIR)/parasitics.tcl
  estimate_parasitics -placement
}

# Every window traces the same signals, so each read replaces the activity of
# every pin that the one before set.
foreach window $env(POWER_WINDOWS) {
  read_saif -scope $env(POWER_SCOPE) $env(POWER_ACTIVITY)/$window.saif
  report_activity_annotation > $reports/$window.annotation
  report_power -corner typical -digits 6 > $reports/$window.rpt
  report_power -corner typical -digits 6 -format json > $reports/$window.json
  report_power -corner typical -instances [get_cells *] -digits 6 -format json > $reports/$window.cells.json
}

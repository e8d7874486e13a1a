source $env(FLOW_DIR)/$env(FLOW_BLOCK)/settings.tcl

set kit $env(PDK_ROOT)/ihp-sg13g2
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_def $env(HANDOFF_DEF)

# The kit's rules are nominal and hold no via resistance, so the cuts take
# the resistance that the technology LEF states, as sign-off does.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut [$layer getName] [$layer getResistance] ohm"
  }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $env(HANDOFF_SPEF)

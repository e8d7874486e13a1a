source $env(FLOW_DIR)/$env(FLOW_BLOCK)/settings.tcl
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $env(EXTRACT_DEF)

# nominal parasitics by the kit's pattern rules, which the flow scales by corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)

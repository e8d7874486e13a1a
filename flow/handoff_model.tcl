source $env(FLOW_DIR)/$env(FLOW_BLOCK)/settings.tcl

# One corner a session, because with all three read the fast and typical
# models took the slow corner's minimum period of both clocks (run 29).
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
  slow    {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $env(HANDOFF_CORNER)] cell_view sram_view
# cells by the platform's Liberty, as the sign-off reads them
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_view.lib
}

read_db $env(HANDOFF_DB)
read_spef $env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $env(HANDOFF_MODEL_SDC)

write_timing_model -library_name $env(HANDOFF_LIBRARY) -cell_name $env(FLOW_BLOCK) $env(HANDOFF_LIBERTY)

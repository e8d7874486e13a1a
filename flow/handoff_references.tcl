source $env(FLOW_DIR)/$env(FLOW_BLOCK)/settings.tcl

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow typical fast
foreach {corner cell_view sram_view} {
  slow    slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C   typ_1p20V_25C
  fast    fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_view.lib
  }
}

read_db $env(HANDOFF_DB)
foreach corner {slow typical fast} {
  read_spef -corner $corner $env(HANDOFF_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $env(HANDOFF_MODE_SDC)

# The reference pin of each clock is the register whose arrival lies nearest
# the mean at all three corners at once, so that one SDC serves every corner.
set references [open $env(HANDOFF_REFERENCES) w]
set latencies [open $env(HANDOFF_LATENCIES) w]
foreach clock {clk_core clk_reg} {
  set words [at_mean_arrival $clock]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  puts $references "$clock [get_full_name $pin]"
  foreach corner {slow typical fast} {
    puts $latencies [format "%s %s %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $references
close $latencies

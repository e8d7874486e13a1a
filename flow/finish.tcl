source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 5_route

# the final database and netlist are written before extraction
write_stage 6_final
write_verilog $results/6_final.v

# parasitics by the kit's pattern rules for every corner; the kit's min and
# max rule files for this extractor gave gate delays several times too long
extract_parasitics -ext_model_file $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $results/6_final.spef
read_extraction $results/6_final.spef

set timing_tag final
source $env(FLOW_DIR)/timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

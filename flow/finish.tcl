source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_clock

# routing is done, so the spares' outputs are open to a later change
source $env(FLOW_DIR)/spares.tcl
puts "released [release_spare_outputs] spare outputs"

source $env(FLOW_DIR)/min_area.tcl
close_min_area $reports/final_drc.rpt

# the final database and netlist are written before extraction
write_stage 6_final
write_verilog $results/6_final.v

# The wires are extracted by OpenROAD from the DEF, as the sign-off extracts
# them. The layout tool's own extractor read 0.07 fF more on every pin, which
# took 0.10 ns from the worst setup path of run 08.
file delete $results/6_final.spef
exec env EXTRACT_DEF=$results/6_final.def EXTRACT_SPEF=$results/6_final.spef \
  openroad -no_splash -no_init -exit $env(FLOW_DIR)/extract.tcl > $results/logs/6_extract.log 2>@1
read_extraction $results/6_final.spef

# port budgets count from the mean clock arrival, so the constraints are read
# again on the extracted wires, and the wires once more after them
read_sdc -mode func $env(FLOW_SDC)
read_sdc -mode shift $env(FLOW_SDC_SHIFT)
read_extraction $results/6_final.spef

set timing_tag final
source $env(FLOW_DIR)/timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

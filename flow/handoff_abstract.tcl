source $env(FLOW_DIR)/$env(FLOW_BLOCK)/settings.tcl

read_db $env(HANDOFF_DB)

# every layer in use is closed over the die; scripts/abstract_lef.py then
# opens the keep-out and TopMetal2
write_abstract_lef -bloat_occupied_layers $env(HANDOFF_RAW_LEF)

# netlists without the fill cells, which have no signal pin
write_verilog -remove_cells $fill_cells $env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill_cells $env(HANDOFF_PG_NETLIST)

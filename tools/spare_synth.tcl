set out $env(SPARE_SYNTH_OUT)
file mkdir [file dirname $out]
set_thread_count 1

read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the kinds that the spare groups hold. The a22oi is left out, because for a
# multiplexer synthesis took an a22oi and an inverter, two spares where one mux2 serves;
# the change names the a22oi that it uses.
set spare_kinds {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4 sg13g2_dfrbpq_1 sg13g2_tielo
}
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $spare_kinds} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

set_tie_cells -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_port_buffer -none

read_rtl -top clip_status_change $env(SPARE_SYNTH_RTL)
link_design clip_status_change

# the read data's terms stay the cells that the change names
set_dont_touch [get_cells -hierarchical *_term*]
# A short period keeps the decode shallow. Built for area it took eight levels, each in
# another spare group, and missed the register read by 1.3 ns after routing.
synthesize -effort high -period 1.5

report_cell_usage > [file rootname $out].cells.rpt
write_netlist -flat -noattr $out

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# cells, macros and the grid, without tracks or signal wires
set hidden {}
foreach control {"Tracks/Pref" "Tracks/Non Pref" Nets/Signal Nets/Clock Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4} {
  lappend hidden -display_option [list $control false]
}
save_image -width $env(PICTURE_WIDTH) {*}$hidden $env(PICTURE_PNG)

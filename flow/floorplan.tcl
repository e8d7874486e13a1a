source $env(FLOW_DIR)/setup.tcl

read_verilog $env(FLOW_NETLIST)
link_design $block
read_modes

# die, core and rows
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
make_tracks

# keep-out for the chip's monitor: no row, cell, wire or strap; the rows
# beside it stop short, because a cell's well reaches past its outline
set keepout_left [expr {$die_width - $keepout_width}]
set keepout_bottom [expr {$die_height - $keepout_height}]
set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $keepout_bottom * $dbu} {
    set site [$row getSite]
    set sites [expr {int((($keepout_left - $keepout_well_margin) * $dbu - [$box xMin]) / [$site getWidth])}]
    odb::dbRow_create $db_block [$row getName]_cut $site [$box xMin] [$box yMin] \
      [$row getOrient] HORIZONTAL $sites [$site getWidth]
    odb::dbRow_destroy $row
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $db_block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}
create_blockage -region [list $keepout_left $keepout_bottom $core_right $core_top]

# macros and pin sides of the block, rows cut around the macros
source $env(FLOW_DIR)/$block/floorplan.tcl
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# synthesis buffers go, placement builds its own
remove_buffers

source $env(FLOW_DIR)/scan.tcl
replace_scan_flops

source $env(FLOW_DIR)/pins.tcl
source $env(FLOW_DIR)/pdn.tcl

report_design_area > $reports/floorplan_area.rpt
write_stage 2_floorplan

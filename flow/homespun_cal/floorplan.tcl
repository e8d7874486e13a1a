set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]

proc find_sram {master pattern} {
  set found {}
  foreach inst [$::db_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$master $pattern: [llength $found] instances"
  }
  return [lindex $found 0]
}

proc sram_size {master} {
  set lib_master [[ord::get_db] findMaster $master]
  return [list [expr {[$lib_master getWidth] / double($::dbu)}] [expr {[$lib_master getHeight] / double($::dbu)}]]
}

proc place_sram {master pattern x y orient} {
  set inst [find_sram $master $pattern]
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {$::margin_y + floor(($y - $::margin_y) / 3.78 + 1e-6) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set capture RM_IHPSG13_1P_512x32_c2_bm_bist
set reference RM_IHPSG13_1P_512x16_c2_bm_bist
set estimate RM_IHPSG13_1P_512x64_c2_bm_bist
set correction RM_IHPSG13_1P_64x64_c2_bm_bist
set nominal RM_IHPSG13_1P_512x32_c2_bm_bist
lassign [sram_size $capture] capture_width capture_height
lassign [sram_size $reference] reference_width reference_height
lassign [sram_size $estimate] estimate_width estimate_height
lassign [sram_size $correction] correction_width correction_height
lassign [sram_size $nominal] nominal_width nominal_height

# estimate memory north over the capture column, pins south
set column_left [expr {$margin_x + $west_strip}]
set estimate_bottom [expr {$core_top - $estimate_height}]
place_sram $estimate *u_estimate*u_mem* $column_left $estimate_bottom R0

# capture banks {port, subband[2]} in facing pairs, port 1 below port 0,
# the column centred between the south strip and the estimate channel
proc row_above {y} {
  return [expr {$::margin_y + ceil(($y - $::margin_y) / 3.78 - 1e-6) * 3.78}]
}
set column_height [expr {4 * $capture_height + 2 * $pin_channel + $back_channel}]
set column_floor [expr {$margin_y + $south_strip}]
set column_ceiling [expr {$estimate_bottom - $pin_channel}]
set y [row_above [expr {($column_floor + $column_ceiling - $column_height) / 2}]]
foreach {bank orient channel} [list 2 MX $pin_channel 3 R0 $back_channel 0 MX $pin_channel 1 R0 0] {
  place_sram $capture *u_capture*u_bank$bank.* $column_left $y $orient
  set pair_channel($bank) [expr {$orient eq "MX" ? $y + $capture_height : $y}]
  set y [row_above [expr {$y + $capture_height + $channel}]]
}

# correction memory under the keep-out, flush east, pins south
set correction_left [expr {$core_right - $correction_width}]
set correction_bottom [expr {$keepout_bottom - $correction_height}]
place_sram $correction *u_solver*u_corr_mem* $correction_left $correction_bottom R0

# nominal weights in the southeast corner, pins north
place_sram $nominal *u_renorm*u_nominal_mem* [expr {$core_right - $nominal_width}] $margin_y MX

# reference banks, 0 to 3 pins south over 4 to 7 pins north, lanes between
set row_left [expr {$column_left + $capture_width + $broadcast_channel}]
set upper_bottom [expr {$correction_bottom - $pin_channel - $reference_height}]
set lower_bottom [expr {$margin_y + $south_strip}]
set lane_channel [expr {$upper_bottom - $lower_bottom - $reference_height}]
if {$lane_channel < $pin_channel} {
  error "lane channel $lane_channel um"
}
for {set code 0} {$code < 4} {incr code} {
  set x [expr {$row_left + $code * ($reference_width + $back_channel)}]
  place_sram $reference *u_correlator*g_bank?$code?.u_ref* $x $upper_bottom R0
  place_sram $reference *u_correlator*g_bank?[expr {$code + 4}]?.u_ref* $x $lower_bottom MX
}

# The register file's read-data flops are held in the lane channel over the
# west end of reference bank 7, beside their read mux. Left free, placement
# put them by the bridge in the south strip, and the bound from the held
# address then crossed the lower row twice, both times on a detour (run 31).
set read_data_left [expr {$row_left + 3 * ($reference_width + $back_channel) - 30}]
set read_data_bottom [expr {$lower_bottom + $reference_height + $macro_halo_y}]
set read_data [odb::dbRegion_create $db_block read_data]
odb::dbBox_create $read_data [expr {round($read_data_left * $dbu)}] [expr {round($read_data_bottom * $dbu)}] \
  [expr {round(($read_data_left + 120) * $dbu)}] [expr {round(($read_data_bottom + 8 * 3.78) * $dbu)}]
$read_data setRegionType INCLUSIVE
foreach inst [$db_block getInsts] {
  if {[string match {u_regs.access_rdata*} [$inst getName]]} {
    $read_data addInst $inst
  }
}

# pins: capture by its banks, weights east, the rest south
set port0 [list $pair_channel(0) $pair_channel(1)]
set port1 [list $pair_channel(2) $pair_channel(3)]
set_io_pin_constraint -pin_names [get_ports cap0_*] -region left:[join $port0 -]
set_io_pin_constraint -pin_names [get_ports cap1_*] -region left:[join $port1 -]
set weight_floor [expr {$margin_y + $nominal_height + $pin_channel}]
set_io_pin_constraint -pin_names [get_ports wgt_*] -region right:$weight_floor-$correction_bottom
set south_end [expr {$core_right - $nominal_width - $back_channel}]
set_io_pin_constraint -pin_names [get_ports {clk_* rst_* reg_* scan_* test_mode}] -region bottom:0-$south_end

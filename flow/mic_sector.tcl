set top mic_sector
set blocks {}

# outline
set die_width 123.3
set die_height 282.7
set core_margin 1.08
set utilization_target 0.63
set utilization_max 0.76

# macros, a row holds two layers: [even MY] [channel] [odd R0] [even MY] [channel] [odd R0]
set macro_master fakeram_256x128
set macro_key {bank\D*(\d+)}
set macro_width 16.72
set macro_height 84.0
set macro_halo 2.0
set macro_edge 2.0
set channel [expr {($die_width - 2 * $macro_edge - 4 * $macro_width) / 2}]
set band 22.7
set row_gap 2.5
set slot_x [list $macro_edge \
  [expr {$macro_edge + $macro_width + $channel}] \
  [expr {$macro_edge + 2 * $macro_width + $channel}] \
  [expr {$macro_edge + 3 * $macro_width + 2 * $channel}]]
# macro y stays on the 0.048 um M4 pitch, so that the SRAM pins sit on tracks
for {set bank 0} {$bank < 12} {incr bank} {
  set x [lindex $slot_x [expr {$bank % 4}]]
  set y [expr {round(($band + ($bank / 4) * ($macro_height + $row_gap)) / 0.048) * 0.048}]
  set orient [expr {$bank % 2 ? "R0" : "MY"}]
  set macro_site($bank) [list $x $y $orient]
}

# pins by side and layer, core_clk in the middle of the south edge
# BIST busy leaves south, because the top captures it in the strip below the sector
set clock_pin core_clk
set pin_groups {
  {bottom M5 {str_* lane_* res_* frame sector_id* core_rst test_bist_busy}}
  {left M4 {ring_in_* ring_clk ring_rst} {1.5 19.0}}
  {right M4 {ring_out_*} {1.5 19.0}}
  {top M5 {test_mode scan_en}}
}
set scan_side {top M5}
set scan_in_ports {scan_in*}
set scan_out_ports {scan_out*}
set scan_edge 4.0

# routing and power
# M5 pairs at the row ends beside the SRAM halos, where the SRAM clock and input buffers stand,
# added before global routing (row_end_straps.tcl)
set row_end_straps 1
set row_end_reach 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set route_layers M2-M6
set signal_top_layer M6
set supply_top_layer M6
set supply_pin_layer M6
set layer_resistance {}

# scan
set scan_chain_max 450
set scan_out_gate {}
set non_scan_flops {}
set sync_stages {{^(.*u_sync\w*)\.meta(.*)$} {\1.q\2}}

# placement, with the slack that setup repair leaves given to area, for the row fill bound
set place_density 0.70
set place_area_recovery 1

# port buffers
set port_buffer BUFx4_ASAP7_75t_L

# clock tree: LVT buffers, skew bounded for the port registers, macros on taps of their own
set timing_corners {SS FF}
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set macro_clock_pin clk
set macro_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set macro_early {30 40}
set scan_tap_buffer BUFx2_ASAP7_75t_L
# scan_en and test_mode are held by case analysis and carry no port paths
set case_ports {scan_en test_mode}

# repair after the tree and on routes, hold at SS and FF
set hold_margin 5

# routing
set route_adjustment {}

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

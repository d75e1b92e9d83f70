set top mic_extrap
set blocks {}

# outline
set die_width 52.0
set die_height 119.2
set core_margin 1.08
set utilization_target 0.63
set utilization_max 0.76

# macros: charge 0 mirrored and charge 1 facing it across the channel, logic below them
set macro_master fakeram_256x128
set macro_key {charge\D*(\d+)}
set macro_width 16.72
set macro_height 84.0
set macro_halo 2.0
set macro_edge 2.0
set north_gap 3.0
set channel [expr {$die_width - 2 * $macro_edge - 2 * $macro_width}]
# macro y stays on the 0.048 um M4 pitch, so that the SRAM pins sit on tracks
set macro_y [expr {round(($die_height - $north_gap - $macro_height) / 0.048) * 0.048}]
set macro_site(0) [list $macro_edge $macro_y MY]
set macro_site(1) [list [expr {$macro_edge + $macro_width + $channel}] $macro_y R0]

# pins by side and layer, core_clk in the middle of the south edge
set clock_pin core_clk
set pin_groups {
  {bottom M5 {lane_* ovl_* frame core_rst}}
  {left M4 {ring_in_* ring_clk ring_rst} {1.5 28.0}}
  {right M4 {ring_out_*} {1.5 28.0}}
  {top M5 {test_* scan_en}}
}
set scan_side {top M5}
set scan_in_ports {scan_in*}
set scan_out_ports {scan_out*}
set scan_edge 4.0

# routing and power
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

# placement
set place_density 0.70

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

set top floorplan_bad
set blocks {}

set die_width 60.0
set die_height 100.0
set core_margin 1.08
set utilization_target 0.63
set utilization_max 0.75

set macro_master fakeram_256x128
set macro_key {bank(\d+)}
set macro_halo 2.0
set macro_site(0) {2.0 14.0 MY}
set macro_site(1) {41.28 14.0 R0}

set clock_pin clk_a
set pin_groups {
  {bottom M5 {clk_b}}
}
set scan_side {top M5}
set scan_in_ports {scan_in*}
set scan_out_ports {scan_out*}

set route_layers M2-M7
set signal_top_layer M7
set supply_top_layer M6
set supply_pin_layer M6
set layer_resistance {}

set scan_chain_max 3
set non_scan_flops {}

set top kimberley_mic
set blocks {mic_sector mic_extrap}

# partition outlines, as in their own settings
set sector_width 123.3
set sector_height 282.7
set extrap_width 52.0
set extrap_height 119.2

# outline: a 48 um strip along the south edge, the partitions in a row above it
set edge 5.0
set strip 48.0
set gap 12.0
set partition_y [expr {$edge + $strip + 5.0}]
set sector_x0 [expr {$edge + $extrap_width + $gap}]
set die_width [expr {$sector_x0 + 4 * $sector_width + 3 * $gap + $edge + 2.0}]
set die_height [expr {$partition_y + $sector_height + $gap}]
set core_margin 1.08
set utilization_target {}
set utilization_max 0.75

# partitions placed as blocks
# Each origin is rounded to the 0.048 um pitch of M4 and M5, so that the partitions' pins lie on
# the top's tracks. Off the grid the router finds no access point to them.
set macro_master fakeram_256x128
set macro_key {^u_(\w+)$}
set macro_halo 2.0
# Each sector starts on the last track before the end of the channel after its west neighbour,
# so that no channel comes out wider than 12 um.
proc on_track {value} {
  return [expr {round($value / 0.048) * 0.048}]
}
proc track_before {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}
set macro_site(extrap) [list [on_track $edge] [on_track $partition_y] R0]
set x [track_before [expr {[lindex $macro_site(extrap) 0] + $extrap_width + $gap}]]
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  set macro_site(sector$quadrant) [list $x [on_track $partition_y] R0]
  set x [track_before [expr {$x + $sector_width + $gap}]]
}

# pins: calorimeter words of quadrant q under sector q, muons and results beside the strip
set clock_pin core_clk
set pin_groups {}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  set names {}
  for {set bit [expr {384 * $quadrant}]} {$bit < 384 * ($quadrant + 1)} {incr bit} {
    lappend names "cal_data\[$bit\]"
  }
  set x [lindex $macro_site(sector$quadrant) 0]
  lappend pin_groups [list bottom M5 $names [list $x [expr {$x + $sector_width}]]]
}
set middle [expr {$die_width / 2}]
lappend pin_groups [list bottom M5 {cal_valid cal_frame core_rst_n} [list [expr {$middle - 40}] [expr {$middle + 40}]]]
lappend pin_groups [list left M4 {mu_* res_*} [list $edge [expr {$edge + $strip}]]]
lappend pin_groups {top M5 {ring_* test_* scan_*}}
set scan_side {top M5}
set scan_in_ports {}
set scan_out_ports {}
# the top's own chains (TOP_CHAINS) come first
for {set chain 0} {$chain < 23} {incr chain} {
  lappend scan_in_ports "scan_in\[$chain\]"
  lappend scan_out_ports "scan_out\[$chain\]"
}
set scan_edge 4.0

# routing and power: M7 over the partitions, mesh on M8 and M9
set tap_cell TAPCELL_ASAP7_75t_L
set route_layers M2-M7
set signal_top_layer M7
set supply_top_layer M9
set supply_pin_layer M9
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# scan
set scan_chain_max 450
# scan_out stays low outside shift, because no top flop lies within reach of the north pins
set scan_out_gate AND2x2_ASAP7_75t_L
# the reset synchronizers stay plain flops
set non_scan_flops {u_core_reset.u_sync.stage* u_ring_reset.u_sync.stage*}
set sync_stages {{^(.*u_sync\w*)\.meta(.*)$} {\1.q\2}}

# placement
set place_density 0.70

# port buffers
set port_buffer BUFx4_ASAP7_75t_L

# clock tree: partition clock pins are sinks that carry their views' insertion, so the builder
# hangs them early by that much and the top's flops land on the partitions' total
set timing_corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_buffer BUFx6f_ASAP7_75t_L
set clock_max_skew 40
set clock_route_layers M6-M7
# latest partition flop against the mean of the top's flops, ps
set partition_offset {0 20}
set macro_clock_pin core_clk
set macro_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set macro_early {30 40}
set case_ports {scan_en test_mode}

# repair after the tree and on routes, hold at SS and FF
set hold_margin 5
# hold padding comes off an input port whose routed setup at SS is under this
set port_setup_margin 10

# routing
set route_adjustment {}

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

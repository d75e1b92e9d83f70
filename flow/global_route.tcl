source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 9_cts $timing_corners
read_timing
set cones [macro_input_cones]

# routes on the grid, stopping on overflow
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 10_groute_before

# setup repair on the routed wires, then the routes of what moved
# Hold is left to the ECO on extracted wires, because the global routes overstate the clock
# skew (sector: 63.6 ps here against 41.4 ps once routed) and hold repair added 1,800 cells for it.
global_route -start_incremental
repair_design
hold_back_unreachable
repair_timing -setup
restore_unreachable
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
check_macro_inputs $cones
puts "antennas: [check_antennas] nets past the rules"
report_stage_timing 10_groute [concat [report_clock_tree] [report_macro_taps]]

save_stage 10_groute

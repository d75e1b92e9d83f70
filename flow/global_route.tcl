source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 9_cts $timing_corners
read_timing
set cones [macro_input_cones]

# M5 pairs at the row ends beside the macro halos, where the level asks for them
source [file join [file dirname [info script]] row_end_straps.tcl]

# routes on the grid, stopping on overflow
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 10_groute_before

# repair on the routed wires, each once more where the other took it, then the routes of what moved
global_route -start_incremental
size_macro_taps $cones groute
repair_design_every_net
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
check_macro_inputs $cones
puts "antennas: [check_antennas] nets past the rules"
report_stage_timing 10_groute [concat [report_clock_tree] [report_macro_taps]]

save_stage 10_groute

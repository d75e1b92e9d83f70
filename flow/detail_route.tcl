source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 10_groute $timing_corners
read_timing

detailed_route -output_drc $out/11_route_drc.rpt -verbose 1
puts "antennas: [check_antennas -report_file $out/11_route_antenna.rpt] nets past the rules"

# the database and DEF are written before extraction, which drops the router's patches
save_stage 11_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing 11_route [concat [report_clock_tree] [report_macro_taps]]

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 12_eco $timing_corners
read_timing

filler_placement $fill_cells
global_connect
check_placement

# the database and DEF are written before extraction, which drops the router's patches
save_stage 13_final
write_verilog $out/13_final.v

# parasitics for each corner's views
# ASAP7 has one set of extraction rules, so the three corners share one extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach view_corner {ss tt ff} {
  write_spef $out/${level}_$view_corner.spef
}
read_spef $out/${level}_ss.spef
# The top's port budgets count from the register nearest the mean clock arrival, which read_timing
# chose before any wires were known; the top reads its constraints again on the extracted wires,
# as the routed ECO and sign-off do.
if {[llength $blocks]} {
  read_timing
  read_spef $out/${level}_ss.spef
}
report_stage_timing 13_final [concat [report_clock_tree] [report_macro_taps]]

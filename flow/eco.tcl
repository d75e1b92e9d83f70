source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 11_route $timing_corners
read_timing
set cones [macro_input_cones]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack $side -digits 3]
  regexp {(-?[\d.]+)\s*$} [string trim $text] -> slack
  return $slack
}

# macro taps that routing moved out of their window
# The pair of buffers of each such tap is sized anew, each pair timed on the routed wires, and the
# one nearest the middle of the window kept.
lassign $macro_early early_low early_high
set early_aim [expr {($early_low + $early_high) / 2.0}]
set block [ord::get_db_block]
set retapped {}
dict for {macro cone} $cones {
  set flops [lindex $cone 1]
  lassign [macro_tap $macro $flops] own mean
  set early [expr {$mean - $own}]
  if {$early >= $early_low && $early <= $early_high} {
    continue
  }
  set near [[[[$block findInst $macro] findITerm $macro_clock_pin] getNet] getFirstOutput]
  set far [[[$near getInst] findITerm A] getNet]
  set near [[$near getInst] getName]
  set far [[[$far getFirstOutput] getInst] getName]
  set best {}
  foreach first $macro_clock_buffers {
    foreach second $macro_clock_buffers {
      replace_cell [get_cells $far] $first
      replace_cell [get_cells $near] $second
      lassign [macro_tap $macro $flops] own mean
      set miss [expr {abs($mean - $own - $early_aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $first $second [expr {$mean - $own}]]
      }
    }
  }
  lassign $best miss first second now
  replace_cell [get_cells $far] $first
  replace_cell [get_cells $near] $second
  puts [format "eco: %s early %.1f ps on the routes, %.1f ps with %s and %s" $macro $early $now $first $second]
  lappend retapped $macro
}

# repair where the routed design misses, then the routes of what moved
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: routed worst setup $setup ps, hold $hold ps, [llength $retapped] macro taps sized anew"
if {$setup < 0 || $hold < 0 || [llength $retapped]} {
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -skip_pin_swap
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $out/12_eco_drc.rpt -verbose 1
  puts "antennas: [check_antennas] nets past the rules"
}

save_stage 12_eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
check_macro_inputs $cones
report_stage_timing 12_eco [concat [report_clock_tree] [report_macro_taps]]

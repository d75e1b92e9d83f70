lassign $argv level out blackboxes threads
set sources [lrange $argv 4 end]
file mkdir $out

source [file join [file dirname [info script]] libraries.tcl]

# cells
# flops other than LVT are barred so that every register comes out LVT.
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops go in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -per_port

# registers as written
# equivalence and the sign-off register pairing need every register of the rtl under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set_thread_count $threads
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$sources
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# synthesis aims 40 ps inside the core clock, because wires, the tree and the SRAM derate took
# that much from the sector's paths after routing; the constraint itself is read again for the reports
set_clock_uncertainty -setup 60 [get_clocks core_clk]

synthesize -stages $out/stages
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_self_check > $out/self_check.rpt

# flops on each clock, which the scan chains follow
set clock_flops {}
foreach clock {core_clk ring_clk} {
  set count 0
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match DFF* [get_property $cell ref_name]]} {
      incr count
    }
  }
  dict set clock_flops $clock $count
}

# timing in every mode
# each mode's file sets every constraint that the others set, so reading them in turn retimes the same netlist
set slack {}
foreach mode {func bist shift} {
  if {$mode ne "func"} {
    read_sdc -read_dir /opt/signoff constraints/$level/$mode.sdc
  }
  report_checks -path_count 100 -format end > $out/paths_$mode.rpt
  report_checks -from [all_registers -clock_pins] -path_count 100 -format end >> $out/paths_$mode.rpt
  report_checks -path_count 3 >> $out/paths_$mode.rpt
  report_checks -from [all_registers -clock_pins] -path_count 3 >> $out/paths_$mode.rpt
  dict set slack $mode [list [worst_slack -max] [total_negative_slack -max]]
}

# cells by kind and threshold
# partitions left as black boxes have no area
set counts [dict create cells 0 blocks 0 macros 0 flops 0 L 0 R 0 SL 0]
set areas [dict create logic 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts cells
  if {$area eq ""} {
    dict incr counts blocks
    continue
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict set areas logic [expr {[dict get $areas logic] + $area}]
  if {[string match DFF* $master]} {
    dict incr counts flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}

set logic_cells [expr {[dict get $counts cells] - [dict get $counts macros] - [dict get $counts blocks]}]
set summary [open $out/summary.txt w]
puts $summary "level $level"
foreach key {cells blocks macros flops} {
  puts $summary "$key [dict get $counts $key]"
}
dict for {clock count} $clock_flops {
  puts $summary "flops_$clock $count"
}
puts $summary "logic_area_um2 [format %.1f [dict get $areas logic]]"
puts $summary "macro_area_um2 [format %.1f [dict get $areas macros]]"
foreach vt {L R SL} {
  puts $summary "cells_$vt [dict get $counts $vt]"
}
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max(1, $logic_cells)}]]"
dict for {mode figures} $slack {
  puts $summary "worst_slack_${mode}_ps [format %.1f [lindex $figures 0]]"
  puts $summary "tns_${mode}_ps [format %.1f [lindex $figures 1]]"
}
close $summary

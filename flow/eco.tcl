source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 11_route $timing_corners
read_timing
set cones [macro_input_cones]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
# The top's port budgets count from the register nearest the mean clock arrival, which read_timing
# chose before any wires were known. The top reads its constraints again on the extracted wires, as
# sign-off does, and extracts once more after the loads that they set.
if {[llength $blocks]} {
  read_timing
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack $side -digits 3]
  regexp {(-?[\d.]+)\s*$} [string trim $text] -> slack
  return $slack
}

# every drive of the macro tap buffers, in their threshold
# The tree's five sizes leave steps of up to 17 ps at an SRAM's clock pin, wider than the window.
set tap_cells {}
foreach cell $macro_clock_buffers {
  if {![regexp {^(.*?)x\d+f?(_ASAP7_75t_\w+)$} $cell -> function threshold]} {
    continue
  }
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^${function}x\\d+f?${threshold}\$" [$other getName]]} {
        lappend tap_cells [$other getName]
      }
    }
  }
}
set tap_cells [lsort -unique $tap_cells]
puts "eco: tap buffers $tap_cells"

# macro taps that routing moved out of their window or that miss hold
# The buffers of each such tap are sized anew, each choice timed on the routed wires, and the one
# nearest the middle of the window kept among those that meet hold at the macro's inputs. A tap
# within 1 ps of either edge is sized anew too, because the flat measurement through the top's
# tree reads a lead up to 0.8 ps away from this level's own.
lassign $macro_early early_low early_high
set early_aim [expr {($early_low + $early_high) / 2.0}]
set early_guard 1.0
set block [ord::get_db_block]
set retapped {}
dict for {macro cone} $cones {
  set flops [lindex $cone 1]
  lassign [macro_tap $macro $flops] own mean
  set early [expr {$mean - $own}]
  set hold [macro_hold $macro]
  if {$early >= $early_low + $early_guard && $early <= $early_high - $early_guard && $hold >= 0} {
    continue
  }
  set near [[[[$block findInst $macro] findITerm $macro_clock_pin] getNet] getFirstOutput]
  set buffers [list [[$near getInst] getName]]
  set feed [[[[$near getInst] findITerm A] getNet] getFirstOutput]
  if {$feed ne "NULL" && [string match macro_tap* [[$feed getInst] getName]]} {
    lappend buffers [[$feed getInst] getName]
  }
  set choices {{}}
  foreach buffer $buffers {
    set longer {}
    foreach choice $choices {
      foreach cell $tap_cells {
        lappend longer [concat $choice [list $cell]]
      }
    }
    set choices $longer
  }
  set best {}
  foreach choice $choices {
    foreach buffer $buffers cell $choice {
      replace_cell [get_cells $buffer] $cell
    }
    lassign [macro_tap $macro $flops] own mean
    set now [expr {$mean - $own}]
    set now_hold [macro_hold $macro]
    set cost [expr {abs($now - $early_aim) + ($now_hold < 0 ? 1000 - $now_hold : 0)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $choice $now $now_hold]
    }
  }
  lassign $best cost choice now now_hold
  foreach buffer $buffers cell $choice {
    replace_cell [get_cells $buffer] $cell
  }
  puts [format "eco: %s early %.1f ps and hold %.1f ps on the routes, %.1f ps and %.1f ps with %s" \
    $macro $early $hold $now $now_hold [join $choice " and "]]
  lappend retapped $macro
}

# cells in front of macro inputs that still miss hold or meet it by less than the flow's margin
# The one cell allowed there is tried in every drive and threshold of its function, each timed on
# the routed wires, and the one that meets hold with the most setup slack is kept.
set libraries [[ord::get_db] getLibs]
dict for {macro cone} $cones {
  foreach pin [get_pins $macro/*] {
    set slack [get_property $pin slack_min]
    if {[get_property $pin direction] ne "input" || [get_name $pin] eq $macro_clock_pin || $slack eq "" || $slack >= $hold_margin} {
      continue
    }
    set driver [[[[$block findInst $macro] findITerm [get_name $pin]] getNet] getFirstOutput]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell getName] ni [lindex $cone 0]} {
      continue
    }
    if {![regexp {^(.*?)xp?\d+\w*_ASAP7_75t_\w+$} $master -> function]} {
      continue
    }
    set choices {}
    foreach library $libraries {
      foreach other [$library getMasters] {
        if {[regexp "^${function}xp?\\d+\\w*_ASAP7_75t_(L|R|SL)\$" [$other getName]]} {
          lappend choices [$other getName]
        }
      }
    }
    # the aim is the flow's hold margin; failing that, the most hold that keeps setup
    set best {}
    foreach choice $choices {
      replace_cell [get_cells [$cell getName]] $choice
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$setup < 0} {
        continue
      }
      set score [expr {$hold >= $hold_margin ? 1000 + $setup : $hold}]
      if {$best eq "" || $score > [lindex $best 3]} {
        set best [list $choice $setup $hold $score]
      }
    }
    if {$best eq "" || [lindex $best 2] <= $slack} {
      replace_cell [get_cells [$cell getName]] $master
      puts [format "eco: %s/%s hold %.1f ps, and no size of %s does better" $macro [get_name $pin] $slack $master]
      continue
    }
    replace_cell [get_cells [$cell getName]] [lindex $best 0]
    puts [format "eco: %s/%s hold %.1f ps with %s, %.1f ps with %s (setup %.1f ps)" $macro [get_name $pin] \
      $slack $master [lindex $best 2] [lindex $best 0] [lindex $best 1]]
    if {$macro ni $retapped} {
      lappend retapped $macro
    }
  }
}

# scan buffers far from the driver of their kept net
# Repair may not size or buffer a kept net's driver, so a scan buffer whose input slew passes
# 80% of the library's limit is moved beside that driver once the incremental route has started.
set slew_limit [expr {0.8 * [sta::max_slew_check_limit]}]
set far_taps {}
foreach inst [$block getInsts] {
  if {[string match scan_tap_* [$inst getName]] &&
      [get_property [get_pins [$inst getName]/A] slew_max] > $slew_limit} {
    lappend far_taps $inst
  }
}

# hold padding on the top's input ports, sized against their setup at SS
set port_trims {}
if {[llength $blocks]} {
  source [file join [file dirname [info script]] top_clock.tcl]
  set port_trims [port_padding_trims $port_setup_margin $hold_margin]
}

# repair where the routed design misses, then the routes of what moved
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: routed worst setup $setup ps, hold $hold ps, [llength $retapped] macro taps sized anew, [llength $far_taps] scan buffers to move"
if {$setup < 0 || $hold < 0 || [llength $retapped] || [llength $far_taps] || [llength $port_trims]} {
  global_route -start_incremental
  foreach inst $far_taps {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    $inst setLocation {*}[[$driver getInst] getLocation]
    $inst setPlacementStatus PLACED
  }
  if {[llength $port_trims]} {
    remove_buffers [get_cells $port_trims]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "eco: worst setup $setup ps, hold $hold ps without [llength $port_trims] hold buffers on input ports"
  }
  if {$setup < 0} {
    repair_timing -setup
  }
  # hold is mended here only where it misses by under 15 ps
  # A routed design short of hold by more needs thousands of cells (sector: 3,192 at -41 ps),
  # whose incremental route stalled at 52,000 violations, so such a miss is left standing.
  if {$hold < 0 && $hold > -15} {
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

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

# macro taps that routing moved out of their window or that miss hold, sized anew on the routes
set block [ord::get_db_block]
set retapped [size_macro_taps $cones eco]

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

# registers of a partition's clock, from its own flow report
proc partition_registers {block clock} {
  set file $::build/$block/place/13_final.rpt
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp "clock tree: $clock (\\d+) registers" $text -> count]} {
    error "port hold: no register count of $clock in $file"
  }
  return $count
}

# distance from the top's mean clock arrival to the flat mean of every level, at one scene
# A partition's registers are taken midway between its view's earliest and latest sink. The
# earliest sink is an SRAM tap, so the flat mean comes out early and the distance errs large.
proc flat_mean_offset {clock scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set count [llength $arrivals]
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set total [expr {$top_mean * $count}]
  set view_corner $::corner
  set ::corner [string toupper $scene]
  foreach inst [[ord::get_db_block] getInsts] {
    set block [[$inst getMaster] getName]
    if {$block ni $::blocks} {
      continue
    }
    set pin [get_pins [$inst getName]/$clock]
    lassign [view_tree_paths $block $clock [get_property $pin slew_max]] inside_min inside_max
    set registers [partition_registers $block $clock]
    set total [expr {$total + $registers * ([clock_arrival $pin $scene] + ($inside_min + $inside_max) / 2.0)}]
    incr count $registers
  }
  set ::corner $view_corner
  set flat_mean [expr {$total / $count}]
  puts [format "port hold: %s at %s, top mean %.1f ps, flat mean %.1f ps, offset %.1f ps" \
    $clock [string toupper $scene] $top_mean $flat_mean [expr {$top_mean - $flat_mean}]]
  set ::flat_mean_arrival($clock,$scene) $flat_mean
  return [expr {$top_mean - $flat_mean}]
}

# hold floor of the input ports for each clock and scene
# The floor adds a guard of 10 ps for the error of that estimate, which reached about 10 ps at FF
# against the register that sign-off, reading the layout flat, counts the budgets from.
proc port_hold_floors {margin guard} {
  set floors {}
  foreach clock {core_clk ring_clk} {
    foreach scene [string tolower $::timing_corners] {
      dict set floors $clock $scene [expr {$margin + $guard + max(0.0, [flat_mean_offset $clock $scene])}]
    }
  }
  return $floors
}

# slack of the path from a port to a pin in one scene
proc port_slack {port pin scene side} {
  set ends [find_timing_paths -from $port -to $pin -path_delay $side -scenes $scene]
  if {![llength $ends]} {
    error "port hold: no $side path from [get_full_name $port] to [get_full_name $pin] in $scene"
  }
  return [get_property [lindex $ends 0] slack]
}

# ends of input port paths that miss their hold floor in some scene
proc ports_under_floor {floors} {
  set highest [tcl::mathfunc::max {*}[concat {*}[lmap {clock scenes} $floors {dict values $scenes}]]]
  set short {}
  foreach end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $highest] {
    set port [get_property $end startpoint]
    set pin [get_property $end endpoint]
    set clock [get_name [get_property $end endpoint_clock]]
    if {![get_property $port is_port] || ![dict exists $floors $clock]} {
      continue
    }
    dict for {scene floor} [dict get $floors $clock] {
      if {[port_slack $port $pin $scene min] < $floor} {
        lappend short [list $port $pin $clock]
        break
      }
    }
  }
  return $short
}

# hold buffers in front of port path ends under their floor, while setup at SS keeps its margin
# Each step tries the cells in the order given, and takes the first that keeps setup at SS above
# the margin: a faster threshold gives less delay at both corners, so that a port whose setup
# leaves no room for the first cell may still reach its floor.
proc pad_port_holds {floors cells setup_margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  foreach item [ports_under_floor $floors] {
    lassign $item port pin clock
    set name [get_full_name $port]
    set buffers {}
    while {[llength $buffers] < 4} {
      set holds [dict map {scene floor} [dict get $floors $clock] {port_slack $port $pin $scene min}]
      set short 0
      dict for {scene floor} [dict get $floors $clock] {
        if {[dict get $holds $scene] < $floor} {
          set short 1
        }
      }
      if {!$short} {
        break
      }
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      lassign [$iterm getAvgXY] found x y
      set placed ""
      foreach cell $cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold -net_name hold]
        if {[port_slack $port $pin ss max] >= $setup_margin} {
          set placed [get_full_name $buffer]
          break
        }
        # an empty argument would take every buffer out, the clock tree's too
        set undo [get_cells [get_full_name $buffer]]
        if {[llength $undo] != 1} {
          error "port hold: buffer [get_full_name $buffer] not found to take out"
        }
        remove_buffers $undo
      }
      if {$placed eq ""} {
        break
      }
      lappend buffers $placed
    }
    set holds [dict map {scene floor} [dict get $floors $clock] {port_slack $port $pin $scene min}]
    set short {}
    dict for {scene floor} [dict get $floors $clock] {
      if {[dict get $holds $scene] < $floor} {
        lappend short [format "%.1f ps at %s" $floor [string toupper $scene]]
      }
    }
    puts [format "port hold: %s to %s, %d buffers, hold %s, setup %.1f ps at SS%s" $name [get_full_name $pin] \
      [llength $buffers] [join [lmap {scene hold} $holds {format "%.1f ps at %s" $hold [string toupper $scene]}] ", "] \
      [port_slack $port $pin ss max] [expr {[llength $short] ? ", still under its floor of [join $short { and }]" : ""}]]
    incr added [llength $buffers]
  }
  return $added
}

# hold padding on the top's input ports, sized against their setup at SS
# Flat, the port budgets count from the register nearest the mean of every level's registers,
# which lies earlier than the top's own mean at SS. Ports whose hold here is under the margin
# plus that distance get hold buffers, so that they keep the margin flat as well.
set port_trims {}
set port_floors {}
set short_ports {}
set port_hold_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
if {[llength $blocks]} {
  source [file join [file dirname [info script]] top_clock.tcl]
  set port_floors [port_hold_floors $hold_margin 10.0]
  set port_trims [port_padding_trims $port_setup_margin $hold_margin]
  set short_ports [ports_under_floor $port_floors]
} else {
  # A partition takes hold buffers off its input ports the same way, to 10 ps unless its settings
  # give a margin: sign-off counts the port budgets from the register nearest the mean of its own
  # extraction, which can lie a few picoseconds from the flow's.
  if {![info exists port_setup_margin]} {
    set port_setup_margin 10.0
  }
  source [file join [file dirname [info script]] top_clock.tcl]
  set port_trims [port_padding_trims $port_setup_margin $hold_margin]
}

# output ports of the top, repaired against the flat reference
# Flat, the output budgets of the core clock count from the register nearest the mean of every
# level's registers, which lies earlier than the top's own mean at SS and shares little of its
# clock path with the top's output registers, so that it gives back no reconvergence pessimism.
# For the repair each such budget counts from that mean instead, at the early arrival that the
# derates give it, with the clock network included in the delay; the constraints are read again
# before the report.
proc flat_output_delays {clock scene} {
  flat_mean_offset $clock $scene
  set flat_mean $::flat_mean_arrival($clock,$scene)
  set pin [lindex [all_registers -clock_pins -rise_clock [get_clocks $clock]] 0]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late] || $early + $late <= 0} {
    error "eco: no clock arrival of $clock to take the early derate from"
  }
  set flat_early [expr {$flat_mean * 2.0 * $early / ($early + $late)}]
  set written $::out/12_eco_outputs.sdc
  write_sdc $written
  set source [open $written]
  set count 0
  foreach line [split [read $source] \n] {
    if {[regexp "^set_output_delay (\\S+) -clock \\\[get_clocks \\{$clock\\}\\\] .*-max .*(\\\[get_ports .*\\\])$" $line -> value ports]} {
      eval set_output_delay [expr {$value - $flat_early}] -clock [get_clocks $clock] -network_latency_included -max $ports
      incr count
    }
  }
  close $source
  puts [format "eco: %d output delays of %s counted from the flat mean, %.1f ps early at %s" \
    $count $clock $flat_early [string toupper $scene]]
  return $count
}

if {[llength $blocks]} {
  flat_output_delays core_clk ss
}

# repair where the routed design misses, then the routes of what moved
# Setup is repaired to a margin, because the routes of the cells that the repair moves come out
# a little slower than its estimate: a sector repaired to -0.06 ps read -0.2 ps once routed.
set eco_setup_margin 2.0
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: routed worst setup $setup ps, hold $hold ps, [llength $retapped] macro taps sized anew, [llength $far_taps] scan buffers to move"
if {$setup < $eco_setup_margin || $hold < 0 || [llength $retapped] || [llength $far_taps] || [llength $port_trims] || [llength $short_ports]} {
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
  if {[llength $port_floors]} {
    puts "eco: [pad_port_holds $port_floors $port_hold_cells $port_setup_margin] hold buffers on input ports under their floor"
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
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

if {[llength $blocks]} {
  read_timing
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
check_macro_inputs $cones
report_stage_timing 12_eco [concat [report_clock_tree] [report_macro_taps]]

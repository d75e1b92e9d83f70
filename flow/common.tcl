set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set build [file dirname [file dirname $out]]
set platform $::env(PLATFORM_DIR)
set netlist $::env(FLOW_NETLIST)
set sdc $::env(FLOW_SDC)
file mkdir $out

if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source $flow_dir/$level.tcl
}
if {![info exists clock_wire_layer]} {
  set clock_wire_layer M5
}

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend cell_lefs $platform/lef/fakeram_256x128.lef
foreach block $blocks {
  lappend cell_lefs $build/$block/place/$block.lef
}

# the first library read sets the units, so ps and fF come from the cells
# The flow runs at SS. The partitions' views for the other corners are written one corner a session.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner [string toupper $::env(FLOW_CORNER)]
}
proc corner_libraries {corner} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $::platform/lib/NLDM/fakeram_256x128.lib
  foreach block $::blocks {
    lappend libs $::build/$block/place/${block}_[string tolower $corner].lib
  }
  return $libs
}
set libs [corner_libraries $corner]

# scan flops stay free, so that repair can size them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

proc read_libraries {} {
  foreach lib $::libs {
    read_liberty $lib
  }
}

# stages after the clock tree time SS and FF in one session, for hold at both
# The partitions have no generated clocks, so no latency mixes between the two corners.
proc read_corner_libraries {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

proc open_stage {name {corners {}}} {
  if {[llength $corners] > 1} {
    read_corner_libraries $corners
  } else {
    read_libraries
  }
  read_db $::out/$name.odb
}

proc read_timing {} {
  read_sdc $::sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::route_layers
  # the top's clock trunk keeps to its own layers
  if {[info exists ::clock_route_layers]} {
    set_routing_layers -signal $::route_layers -clock $::clock_route_layers
  }
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  # clock wires are estimated on the layer that the tree is routed on, not the platform's mean
  set_wire_rc -clock -layer $::clock_wire_layer
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# clock arrival at a pin, midway between early and late, as the port budgets count it
proc clock_arrival {pin {scene ss}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# cells and flops in front of each macro input, traced as the floorplan keeps them
proc macro_input_cones {} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }
  set cones {}
  foreach inst [[ord::get_db_block] getInsts] {
    # partitions at the top have no SRAM hold to keep, so their inputs stay open to repair
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::blocks} {
      continue
    }
    set cells {}
    set flops {}
    set nets {}
    set todo {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne $::macro_clock_pin} {
        lappend todo [list [$iterm getNet] 0]
      }
    }
    while {[llength $todo]} {
      set todo [lassign $todo item]
      lassign $item net depth
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $depth > 4 || [llength [$net getITerms]] > 17} {
        continue
      }
      dict set nets [$net getName] [$net isDoNotTouch]
      set source [$driver getInst]
      if {[dict exists $registers $source]} {
        dict set flops [$source getName] 1
        continue
      }
      if {[dict exists $cells [$source getName]]} {
        continue
      }
      dict set cells [$source getName] 1
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend todo [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    dict set cones [$inst getName] [list [lsort [dict keys $cells]] [lsort [dict keys $flops]] $nets]
  }
  return $cones
}

# no cell may come between a macro input and its flop, and the nets stay kept from repair
proc check_macro_inputs {before} {
  set after [macro_input_cones]
  set faults 0
  dict for {macro cone} $before {
    lassign $cone cells flops
    lassign [dict get $after $macro] now_cells now_flops now_nets
    foreach cell $now_cells {
      if {$cell ni $cells} {
        puts "macro inputs: $cell is new in front of $macro"
        incr faults
      }
    }
    foreach cell $cells {
      if {$cell ni $now_cells} {
        puts "macro inputs: $cell is gone from the front of $macro"
        incr faults
      }
    }
    dict for {net kept} $now_nets {
      if {!$kept} {
        puts "macro inputs: $net into $macro is open to repair"
        incr faults
      }
    }
  }
  if {$faults} {
    error "macro inputs: $faults changes in front of the macros"
  }
  puts "macro inputs: [dict size $after] macros, cells and flops in front of them unchanged, their nets kept"
}

# early tap of a macro: mean clock arrival of its input flops less its own, at SS
proc macro_tap {macro flops} {
  set arrivals {}
  foreach flop $flops {
    set arrival [clock_arrival [get_pins -of_objects [get_cells $flop] -filter "is_register_clock == 1"]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set own [clock_arrival [get_pins $macro/$::macro_clock_pin]]
  if {![llength $arrivals]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $own $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# worst hold slack at a macro's data inputs, over the corners of the session
proc macro_hold {macro} {
  set worst {}
  foreach pin [get_pins $macro/*] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] eq $::macro_clock_pin} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# macro taps out of their window or short of hold, sized anew on the wires of the stage
# Every drive of the tap buffers' function in their threshold is tried (twelve LVT buffers from
# BUFx2 to BUFx24), since the tree's five sizes leave steps of up to 17 ps at an SRAM's clock pin,
# wider than the window. Each choice is timed, and the one nearest the middle of the window kept
# among those that meet hold at the macro's inputs. A tap within 1 ps of either edge is sized anew
# too, because the flat measurement through the top's tree reads a lead up to 0.8 ps away from
# this level's own. Global routing runs it ahead of its repairs, since a tap that the routes move
# out of the window misses hold at inputs that only the clock may mend, and the repairs then take
# their setup changes back; the routed ECO runs it once more on the extracted wires.
proc size_macro_taps {cones stage} {
  set tap_cells {}
  foreach cell $::macro_clock_buffers {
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
  puts "$stage: tap buffers $tap_cells"
  lassign $::macro_early early_low early_high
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
    set near [[[[$block findInst $macro] findITerm $::macro_clock_pin] getNet] getFirstOutput]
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
    puts [format "%s: %s early %.1f ps and hold %.1f ps, %.1f ps and %.1f ps with %s" \
      $stage $macro $early $hold $now $now_hold [join $choice " and "]]
    lappend retapped $macro
  }
  return $retapped
}

proc report_macro_taps {} {
  set lines {}
  dict for {macro cone} [macro_input_cones] {
    set tap [macro_tap $macro [lindex $cone 1]]
    if {![llength $tap] || [lindex $tap 0] eq ""} {
      lappend lines "macro tap: $macro has no clock"
      continue
    }
    lassign $tap own mean low high
    lappend lines [format "macro tap: %s clock %.1f ps, input flops %.1f ps (%.1f to %.1f), early %.1f ps, input hold %.1f ps" \
      $macro $own $mean $low $high [expr {$mean - $own}] [macro_hold $macro]]
  }
  puts [join $lines \n]
  return $lines
}

# insertion, skew and port registers of each clock at SS
proc report_clock_tree {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $sources $::case_ports]} {
      lappend inputs $port
    }
  }
  set ports {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {![get_property $pin is_port]} {
      dict set ports [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
      }
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      lappend arrivals $arrival
      if {[dict exists $ports [get_full_name $cell]]} {
        lappend port_arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set port_offset 0.0
    foreach arrival $port_arrivals {
      set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
    }
    lappend lines [format "clock tree: %s %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, %d port registers within %.1f ps of the mean" \
      $name [llength $arrivals] $low $high $mean [expr {$high - $low}] [llength $port_arrivals] $port_offset]
  }
  puts [join $lines \n]
  return $lines
}

# standard cells and their area, without fill, taps and macros
proc design_size {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [format "cells %d, area %.1f um2" $cells $area]
}

# slack at each corner, written beside the stage's database
proc report_stage_timing {name {lines {}}} {
  if {[llength $::blocks]} {
    source [file join $::flow_dir top_clock.tcl]
    set lines [concat $lines [report_partition_clocks]]
  }
  set report [open $::out/$name.rpt w]
  puts $report [design_size]
  foreach line $lines {
    puts $report $line
  }
  foreach scene [string tolower $::timing_corners] {
    with_output_to_variable text [list report_check_types -scenes $scene -max_delay -min_delay -format slack_only -digits 1]
    puts $report "scene $scene"
    puts $report $text
  }
  with_output_to_variable setup [list report_worst_slack -max -digits 1]
  with_output_to_variable total [list report_tns -max -digits 1]
  with_output_to_variable hold [list report_worst_slack -min -digits 1]
  puts $report [string trim $setup]
  puts $report [string trim $total]
  puts $report [string trim $hold]
  with_output_to_variable limits [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  puts $report $limits
  close $report
  puts "[string trim $setup]\n[string trim $total]\n[string trim $hold]"
}

# buffering with the test controls free
# The modes hold scan_en and test_mode by case analysis, which leaves the nets behind them (the
# clock gates' SE pins, the scan_en tree, the gated scan outputs) outside port buffering and
# repair, while sign-off judges their slew and port buffers too.
proc with_test_controls_free {body} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  uplevel 1 $body
  foreach port $::case_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

proc repair_design_every_net {} {
  with_test_controls_free {repair_design -case_ports}
}

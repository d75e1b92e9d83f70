source [file join [file dirname [info script]] common.tcl]

open_stage 8_detail $timing_corners
read_timing
set cones [macro_input_cones]

# a buffer at every port, the gated scan outputs included, which the repairs keep
with_test_controls_free {buffer_ports -inputs -outputs -buffer_cell $port_buffer}
detailed_placement

# macro clock pins come off before the tree, so that the builder balances the registers alone
set block [ord::get_db_block]
set macro_clock_nets {}
foreach inst [$block getInsts] {
  # partitions stay on the tree, which allows for the insertion their views give
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $blocks} {
    set iterm [$inst findITerm $macro_clock_pin]
    dict set macro_clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# trees, bounded in skew so that the port registers stay near the mean arrival
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -max_skew $clock_max_skew
set ::clock_tree_built 1
estimate_parasitics -placement
if {[llength $blocks]} {
  source [file join [file dirname [info script]] top_clock.tcl]
  balance_partitions $macro_clock_pin {*}$partition_offset $clock_leaf_buffer
}

# tree nets of each macro's clock, unbuffered or behind buffers and pairs of inverters
proc tree_nets {root} {
  set nets {}
  set todo [list [list $root 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net inverted
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend todo [list [$output getNet] [expr {$inverted ^ [string match *INV* [$master getName]]}]]
      }
    }
  }
  return $nets
}

# sink of a net nearest to a macro's clock pin, and its distance in microns
proc nearest_sink {iterm net} {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach other [$net getITerms] {
    if {![$other isInputSignal]} {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $other $distance]
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best other distance
  return [list [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]] \
    [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] $other]
}

# macro taps
# Each macro's clock comes from a buffer of its own beside it, which drives its 25 fF clock pin,
# fed from a tree net either directly or through a second buffer at that net's sink nearest the
# macro, so that the tree nets see one more input and little wire. Taps are tried in the order of
# their sink's arrival against the mean of the macro's input flops less the planned early amount
# and the buffers (30 ps each and 0.3 ps a micron of wire at SS, as the first taps measured), and
# each with the buffers from the fastest down, until the macro's clock falls in the window at SS
# and its inputs meet hold at FF, which the kept nets into it leave to the clock alone. A tap
# that misses is taken back.
lassign $macro_early early_low early_high
set early_aim [expr {($early_low + $early_high) / 2.0}]
set structures {}
foreach cell $macro_clock_buffers {
  lappend structures [list $cell]
}
for {set index 0} {$index < [llength $macro_clock_buffers]} {incr index} {
  foreach next [list $index [expr {$index + 1}]] {
    if {$next < [llength $macro_clock_buffers]} {
      lappend structures [list [lindex $macro_clock_buffers $next] [lindex $macro_clock_buffers $index]]
    }
  }
}

proc take_back {iterm buffers} {
  $iterm disconnect
  foreach buffer $buffers {
    set buffer [sta::sta_to_db_inst $buffer]
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# the first tap on the ranked nets that puts the macro's clock between low and high
# With headroom, a tap that leads by less than the aim is kept only where a faster structure on the
# same net led by more than the aim. The repairs and the routes move a lead by up to 20 ps either
# way, and later stages can only size the tap's buffers; a tap on the fastest structure of its net
# has no lead left to give back.
proc tap_macro {macro flops ranked structures low high {headroom 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst $macro] findITerm $::macro_clock_pin]
  lassign [$iterm getAvgXY] found x y
  set macro_point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach candidate $ranked {
    lassign $candidate miss name distance sink size
    lassign [$sink getAvgXY] found x y
    set tap_point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set faster {}
    foreach structure $structures {
      if {[llength $structure] != $size} {
        continue
      }
      lassign $structure near_cell far_cell
      $iterm connect [$block findNet $name]
      set buffers [list [insert_buffer -buffer_cell $near_cell -load_pins [get_pins $macro/$::macro_clock_pin] \
        -location $macro_point -buffer_name macro_clock -net_name macro_clock]]
      if {$far_cell ne ""} {
        lappend buffers [insert_buffer -buffer_cell $far_cell -load_pins [get_pins [get_full_name [lindex $buffers 0]]/A] \
          -location $tap_point -buffer_name macro_tap -net_name macro_tap]
      }
      estimate_parasitics -placement
      lassign [macro_tap $macro $flops] own mean
      set early [expr {$mean - $own}]
      set hold [macro_hold $macro]
      puts [format "macro tap: %s from %s by %s, %.0f um away, early %.1f ps, hold %.1f ps" \
        $macro $name [join $structure " and "] $distance $early $hold]
      set room [expr {!$headroom || $early >= $::early_aim || ($faster ne "" && $faster > $::early_aim)}]
      if {$early >= $low && $early <= $high && $hold >= 0 && $room} {
        return 1
      }
      if {$early >= $low && $early <= $high && $hold >= 0} {
        puts [format "macro tap: %s from %s passed over, since no faster structure on that net leads by more than %.1f ps" \
          $macro $name $::early_aim]
      }
      if {$faster eq "" || $early > $faster} {
        set faster $early
      }
      take_back $iterm $buffers
      if {$early < $low} {
        break
      }
    }
  }
  return 0
}

# a window 2 ps narrower first, which leaves room for the later stages
dict for {macro root} $macro_clock_nets {
  set iterm [[$block findInst $macro] findITerm $macro_clock_pin]
  set flops [lindex [dict get $cones $macro] 1]
  lassign [macro_tap $macro $flops] own mean
  set aim [expr {$mean - $early_aim}]
  set candidates {}
  foreach net [tree_nets [$block findNet $root]] {
    if {[string match macro_* [$net getName]]} {
      continue
    }
    lassign [nearest_sink $iterm $net] pin distance sink
    if {$pin eq ""} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      foreach size {1 2} {
        set miss [expr {abs($arrival + 30.0 * $size + 0.3 * $distance - $aim)}]
        lappend candidates [list $miss [$net getName] $distance $sink $size]
      }
    }
  }
  set ranked [lrange [lsort -real -index 0 $candidates] 0 15]
  if {![tap_macro $macro $flops $ranked $structures [expr {$early_low + 2}] [expr {$early_high - 2}] 1] &&
      ![tap_macro $macro $flops $ranked $structures $early_low $early_high 1] &&
      ![tap_macro $macro $flops $ranked $structures [expr {$early_low + 2}] [expr {$early_high - 2}]] &&
      ![tap_macro $macro $flops $ranked $structures $early_low $early_high]} {
    error "macro tap: no tree net gives $macro an early clock of $early_low to $early_high ps and hold at its inputs"
  }
}
detailed_placement

# the port budgets now count from the built tree
read_timing
estimate_parasitics -placement
report_clock_tree

# scan inputs on the kept nets into the macros that miss hold take a buffer of their own
# The chains pass flops that drive an SRAM input, and the next flop's SI then sits on a net that
# is kept from repair, so that hold repair could not reach it. The buffer stands on the scan
# branch alone, and nothing comes between the flop and its SRAM input.
set scan_taps 0
dict for {macro cone} $cones {
  dict for {name kept} [lindex $cone 2] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/SI]
      if {[get_property $pin slack_min] >= $hold_margin} {
        continue
      }
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $scan_tap_buffer -load_pins $pin -buffer_name scan_tap -net_name scan_tap
      $net setDoNotTouch $kept
      incr scan_taps
    }
  }
}
puts "scan taps: $scan_taps scan inputs short of hold moved off the kept nets"
detailed_placement
estimate_parasitics -placement

# setup at SS, hold at SS and FF, each once more where the other took it
# Setup repair may rebuild logic and swap pins here, which took the sector from -57 ps to +6 ps
# after the tree. Equivalence of the routed netlist is checked at sign-off.
repair_design_every_net
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_macro_inputs $cones
report_stage_timing 9_cts [concat [report_clock_tree] [report_macro_taps]]

save_stage 9_cts

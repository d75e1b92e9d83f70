source [file join [file dirname [info script]] common.tcl]

set failures 0
proc report {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc cell_and_row_area {} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  return [list $cells $rows]
}

# outline against the synthesized cells
read_views
read_def $::env(CHECK_OUTLINE_DEF)
lassign [cell_and_row_area] cells rows
set utilization [expr {$cells / $rows}]
if {$utilization_target ne ""} {
  report [expr {abs($utilization - $utilization_target) <= 0.03}] outline_utilization \
    [format "%.0f um2 of cells in %.0f um2 of rows, %.3f against %.2f" $cells $rows $utilization $utilization_target]
} else {
  puts [format "NOTE outline_utilization: %.0f um2 of cells in %.0f um2 of rows, %.3f, no target at this level" $cells $rows $utilization]
}
ord::clear

# placed design
read_views
read_libraries
read_def $::env(CHECK_DEF)
read_sdc $sdc
set block [ord::get_db_block]
set die [$block getDieArea]

report [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}] outline \
  [format "die %.3f x %.3f um, settings %.3f x %.3f" [um [$die dx]] [um [$die dy]] $die_width $die_height]

lassign [cell_and_row_area] cells rows
set utilization [expr {$cells / $rows}]
report [expr {$utilization <= $utilization_max}] placed_utilization \
  [format "%.0f um2 of cells in %.0f um2 of rows, %.3f against at most %.2f" $cells $rows $utilization $utilization_max]

# macros: site, orientation, overlap
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == [array size macro_site]}] macro_count \
  "[llength $macros] macros, [array size macro_site] sites"
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  report [expr {$orient in {R0 MY}}] macro_orientation/$name "$orient"
  if {![regexp $macro_key $name -> key] || ![info exists macro_site($key)]} {
    report 0 macro_site/$name "no site in the settings"
    continue
  }
  lassign $macro_site($key) x y site_orient
  set box [$inst getBBox]
  set ok [expr {abs([um [$box xMin]] - $x) < 0.001 && abs([um [$box yMin]] - $y) < 0.001 && $orient eq $site_orient}]
  report $ok macro_site/$name [format "at %.3f %.3f %s, settings %.3f %.3f %s" \
    [um [$box xMin]] [um [$box yMin]] $orient $x $y $site_orient]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  report $inside macro_inside/$name "within the die"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set two [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      report 0 macro_overlap "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
    }
  }
}

# keep-out around the macros
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      set example "[$inst getName] by [$macro getName]"
    }
  }
}
report [expr {$intruders == 0}] macro_halo "$intruders cells within $macro_halo um of a macro $example"

# pins: side, layer and range, within the 0.048 um track pitch that pins snap to
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        return [list left $layer [um [$box yMin]]]
      }
      if {[$box xMax] == [$die xMax]} {
        return [list right $layer [um [$box yMin]]]
      }
      if {[$box yMin] == [$die yMin]} {
        return [list bottom $layer [um [$box xMin]]]
      }
      if {[$box yMax] == [$die yMax]} {
        return [list top $layer [um [$box xMin]]]
      }
    }
  }
  return {none none 0}
}
proc matches {patterns name} {
  foreach pattern $patterns {
    if {$pattern eq $name || ([string first * $pattern] >= 0 && [string match $pattern $name])} {
      return 1
    }
  }
  return 0
}
set rules [list [list bottom [lindex $pin_groups 0 1] [list $clock_pin] \
  [list [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]]]]
lappend rules [list {*}$scan_side [concat $scan_in_ports $scan_out_ports]]
set rules [concat $rules $pin_groups]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  set rule ""
  foreach candidate $rules {
    if {[matches [lindex $candidate 2] $name]} {
      set rule $candidate
      break
    }
  }
  lassign [pin_side $bterm] side layer position
  if {$rule eq ""} {
    report 0 pin/$name "no side in the settings, placed $side $layer"
    incr misplaced
    continue
  }
  lassign $rule want_side want_layer patterns range
  set ok [expr {$side eq $want_side && $layer eq $want_layer}]
  if {$ok && $range ne ""} {
    lassign $range low high
    set ok [expr {$position >= $low - 0.05 && $position <= $high + 0.05}]
  }
  if {!$ok} {
    report 0 pin/$name "placed $side $layer at $position, settings $want_side $want_layer $range"
    incr misplaced
  }
}
report [expr {$misplaced == 0}] pins "$misplaced of $counted signal pins off their side, layer or range"

# routing and supply layers against the limits
set limits [open $::env(CHECK_LIMITS)]
set text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> limit_signal
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
report [expr {[lindex [split $route_layers -] end] eq $limit_signal && $signal_top_layer eq $limit_signal}] \
  routing_layers "settings $route_layers, limits $limit_signal"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $supply_top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layer [[$sbox getBlockVia] getTopLayer]
        if {$layer eq "NULL"} {
          set layer [[$sbox getTechVia] getTopLayer]
        }
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
report [expr {$supply_top_layer eq $limit_supply && $high == 0}] supply_layers \
  "settings $supply_top_layer, limits $limit_supply, $high grid shapes above it"
set supply_pins 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        incr wrong_layer
      }
    }
  }
}
report [expr {$supply_pins > 0 && $wrong_layer == 0}] supply_pins \
  "$supply_pins supply pin shapes, $wrong_layer off $supply_pin_layer"

# scan chains, followed from each scan input through SI and QN
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    dict lappend clock_of [sta::sta_to_db_inst $cell] [get_name $clock]
  }
}
# buffers and inverters that repair puts on a chain, and the gate before scan_out
proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $inst]
      } elseif {[single_input $inst] || [string match scan_out_gate_* [$inst getName]]} {
        foreach reader [readers_of_buffer $inst] {
          lappend found $reader
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
proc readers_of_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [readers [$iterm getNet]]
    }
  }
  return {}
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc gap {one two} {
  return [um [expr {abs([lindex $one 0] - [lindex $two 0]) + abs([lindex $one 1] - [lindex $two 1])}]]
}

set on_chain {}
set followed {}
foreach bterm [$block getBTerms] {
  if {![matches $scan_in_ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  set step [lsearch -inline -index 0 [readers $net] si]
  while {$step ne ""} {
    set inst [lindex $step 1]
    if {[dict exists $on_chain $inst]} {
      report 0 scan_loop/[$bterm getName] "[$inst getName] met twice"
      break
    }
    dict set on_chain $inst [$bterm getName]
    if {$length == 0} {
      set first $inst
    }
    set last $inst
    incr length
    foreach clock [expr {[dict exists $clock_of $inst] ? [dict get $clock_of $inst] : "none"}] {
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
    set found [readers [[$inst findITerm QN] getNet]]
    set step [lsearch -inline -index 0 $found si]
    foreach port [lsearch -inline -all -index 0 $found port] {
      if {$step eq "" && ($end eq "" || [matches $scan_out_ports [[lindex $port 1] getName]])} {
        set end [[lindex $port 1] getName]
      }
    }
  }
  if {$length > 0} {
    lappend followed [list $bterm $length $clocks $end $first $last]
  }
}

# chain ends against the nearest flop of their clock that is no other chain end
# A chain must start and end within this margin of that flop, because a far end puts a long
# wire on the scan port paths, which are timed in the function mode too.
set end_margin 25.0
set chain_ends {}
foreach chain $followed {
  lassign $chain bterm length clocks end first last
  dict set chain_ends $first "[$bterm getName] first"
  dict set chain_ends $last "[$bterm getName] last"
}
# a last flop must also leave its output free for a port buffer, so the flops that the floorplan
# keeps for an SRAM input (up to four cells back from the pin, on nets of at most 17 pins, one more
# here for the scan input that the chain adds) don't count as nearer candidates for a chain's last flop
set kept_flops {}
proc mark_kept {net depth} {
  if {$net eq "NULL" || $depth > 4 || [llength [$net getITerms]] > 18} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set ::kept_flops $inst 1
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      mark_kept [$iterm getNet] [expr {$depth + 1}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        mark_kept [$iterm getNet] 0
      }
    }
  }
}
set scan_points {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $clock_of $inst]} {
    set owner [expr {[dict exists $chain_ends $inst] ? [dict get $chain_ends $inst] : ""}]
    set kept [dict exists $kept_flops $inst]
    dict lappend scan_points [lindex [dict get $clock_of $inst] 0] [list [centre [$inst getBBox]] $owner $kept]
  }
}
proc nearest {clock point end} {
  set best 1e9
  foreach flop [dict get $::scan_points $clock] {
    lassign $flop place owner kept
    if {[string match "* last" $end] && $kept && $owner ne $end} {
      continue
    }
    if {$owner eq "" || $owner eq $end} {
      set best [expr {min($best, [gap $place $point])}]
    }
  }
  return $best
}
set chains 0
foreach chain $followed {
  lassign $chain bterm length clocks end first last
  incr chains
  set name [$bterm getName]
  set ok [expr {$length <= $scan_chain_max && [llength $clocks] == 1 && [matches $scan_out_ports $end]}]
  set ends ""
  if {[llength $clocks] == 1 && [matches $scan_out_ports $end]} {
    set clock [lindex $clocks 0]
    set in_point [centre [$bterm getBBox]]
    set out_point [centre [[$block findBTerm $end] getBBox]]
    set in_gap [gap [centre [$first getBBox]] $in_point]
    set out_gap [gap [centre [$last getBBox]] $out_point]
    set in_best [nearest $clock $in_point "$name first"]
    set out_best [nearest $clock $out_point "$name last"]
    set ok [expr {$ok && $in_gap <= $in_best + $end_margin && $out_gap <= $out_best + $end_margin}]
    set ends [format ", first flop %.1f um from its pin (nearest free %.1f), last %.1f um (nearest free %.1f)" \
      $in_gap $in_best $out_gap $out_best]
  }
  report $ok scan_chain/$name "$length flops, clocks $clocks, ends at [expr {$end eq {} ? {no port} : $end}]$ends"
}
set loose 0
set example ""
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [matches $non_scan_flops $name]} {
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $on_chain $inst]} {
    incr loose
    set example $name
  }
}
report [expr {$chains > 0 && $loose == 0}] scan_flops "$chains chains, $loose flops neither on a chain nor listed as non-scan $example"

# cells between each macro input and the flops that drive it
proc cells_before {iterm registers depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list 99 "no net"]
  }
  if {[$net getFirstOutput] eq "NULL"} {
    return [list 99 "[$net getName] from a port or nothing"]
  }
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $registers $inst] || [string match TIE* $master]} {
    return [list 0 $master]
  }
  if {$depth > 4} {
    return [list 99 "$master and more"]
  }
  set worst {-1 ""}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      set path [cells_before $input $registers [expr {$depth + 1}]]
      if {[lindex $path 0] > [lindex $worst 0]} {
        set worst $path
      }
    }
  }
  return [list [expr {[lindex $worst 0] + 1}] "[lindex $worst 1] $master"]
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
set depths {}
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    lassign [cells_before $iterm $registers 0] count path
    dict incr depths $count
    if {$count > 1} {
      set example "[$inst getName]/[[$iterm getMTerm] getName] behind $path"
    }
  }
}
if {[dict size $depths] > 0} {
  set over 0
  set spread {}
  foreach count [lsort -integer [dict keys $depths]] {
    lappend spread "[expr {$count < 99 ? $count : {over 5}}] cells: [dict get $depths $count]"
    if {$count > 1} {
      incr over [dict get $depths $count]
    }
  }
  report [expr {$over == 0}] macro_inputs "SRAM inputs by cells before their flops, [join $spread {, }]. $example"
}

puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}

# clock insertion inside a partition, from its view: the earliest and latest sink at a pin slew
# The views give min_clock_tree_path and max_clock_tree_path on each clock pin against the slew there.
proc view_tree_paths {block clock slew} {
  set file $::build/$block/place/${block}_[string tolower $::corner].lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "partition clocks: no pin $clock in $file"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end end
  }
  set body [string range $text $start $end]
  set paths {}
  foreach kind {min max} {
    set pattern [string cat "timing_type : ${kind}_clock_tree_path;" {\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $body -> template values]} {
      error "partition clocks: no ${kind}_clock_tree_path on $block/$clock in $file"
    }
    set pattern [string cat "lu_table_template\\($template\\)" {\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "partition clocks: no template $template in $file"
    }
    lappend paths [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $paths
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]] || $i == $last - 1} {
      break
    }
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# top flops of a clock at SS: lowest, mean and highest arrival
proc top_flop_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

# each partition's clock pin, its own insertion and the flat total, against the top's flops
proc report_partition_clocks {} {
  set lines {}
  foreach clock {core_clk ring_clk} {
    set flops [top_flop_arrivals $clock]
    if {![llength $flops]} {
      continue
    }
    lassign $flops low mean high
    set earliest $low
    set latest $high
    foreach inst [[ord::get_db_block] getInsts] {
      set block [[$inst getMaster] getName]
      if {$block ni $::blocks} {
        continue
      }
      set pin [get_pins [$inst getName]/$clock]
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        lappend lines "partition clock: [$inst getName]/$clock has no clock"
        continue
      }
      set slew [get_property $pin slew_max]
      lassign [view_tree_paths $block $clock $slew] inside_min inside_max
      set total_min [expr {$arrival + $inside_min}]
      set total_max [expr {$arrival + $inside_max}]
      set earliest [expr {min($earliest, $total_max)}]
      set latest [expr {max($latest, $total_max)}]
      lappend lines [format "partition clock: %s/%s pin %.1f ps (slew %.1f), inside %.1f to %.1f, flat %.1f to %.1f, latest flop %+.1f from the top's mean" \
        [$inst getName] $clock $arrival $slew $inside_min $inside_max $total_min $total_max [expr {$total_max - $mean}]]
    }
    lappend lines [format "partition clock: %s top flops %.1f to %.1f ps (mean %.1f), latest sinks of all levels %.1f to %.1f, spread %.1f" \
      $clock $low $high $mean $earliest $latest [expr {$latest - $earliest}]]
  }
  puts [join $lines \n]
  return $lines
}

# latest partition flop against the mean of the top's flops, for each partition at SS
proc partition_offsets {clock} {
  lassign [top_flop_arrivals $clock] low mean high
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set block [[$inst getMaster] getName]
    if {$block ni $::blocks} {
      continue
    }
    set pin [get_pins [$inst getName]/$clock]
    set inside [lindex [view_tree_paths $block $clock [get_property $pin slew_max]] 1]
    dict set offsets [$inst getName] [expr {[clock_arrival $pin] + $inside - $mean}]
  }
  return $offsets
}

# tree cells on the way from the root to each partition's clock pin
proc partition_paths {clock} {
  set paths {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::blocks} {
      continue
    }
    dict set paths [$inst getName] 1
    set net [[$inst findITerm $clock] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      dict set paths [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  return $paths
}

# one buffer in front of every branch that leaves a partition's way and feeds only the top
proc delay_top_branches {clock cell} {
  set paths [partition_paths $clock]
  set loads {}
  foreach name [dict keys $paths] {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getName] in $::blocks} {
      continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $paths [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm [lsort -unique $loads] {
    insert_delay $cell [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
  }
  return [llength [lsort -unique $loads]]
}

proc insert_delay {cell pin iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name partition_balance -net_name partition_balance
}

# Balance each partition's latest flop to the window above the top's mean flop, because the
# tree builder balances a partition pin to the middle of its view's earliest and latest sink,
# and the earliest is an SRAM tap. Branches that feed only the top get a buffer each round
# until no partition is late, then partitions that are early get one in front of their pin.
proc balance_partitions {clock low high cell} {
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set offsets [partition_offsets $clock]
    set text {}
    dict for {name offset} $offsets {
      lappend text [format "%s %+.1f" $name $offset]
    }
    puts "partition balance: round $round, latest flop from the top's mean: [join $text {, }]"
    set late [tcl::mathfunc::max {*}[dict values $offsets]]
    if {$late > $high} {
      puts "partition balance: [delay_top_branches $clock $cell] top branches delayed"
      continue
    }
    set early {}
    dict for {name offset} $offsets {
      if {$offset < $low} {
        set iterm [[[ord::get_db_block] findInst $name] findITerm $clock]
        insert_delay $cell $name/$clock $iterm
        lappend early $name
      }
    }
    if {![llength $early]} {
      return $offsets
    }
    puts "partition balance: delayed [join $early {, }]"
  }
  error "partition balance: no balance within 12 rounds"
}

# slack at an end pin in one scene
proc scene_slack {pin scene side} {
  with_output_to_variable text [list report_checks -scenes $scene -to $pin -path_delay $side -format end -digits 3]
  if {![regexp {(-?[\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "port padding: no $side slack at [get_full_name $pin] in $scene"
  }
  return $slack
}

# the time a buffer adds in one scene: the most of its early delays and the least of its late ones
proc buffer_delay {cell scene} {
  set times {}
  foreach pin {A Y} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $cell/$pin]]
    if {![regexp {r (-?[\d.]+):(-?[\d.]+) f (-?[\d.]+):(-?[\d.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      error "port padding: no arrival at $cell/$pin in $scene"
    }
    lappend times [list $rise_early $rise_late $fall_early $fall_late]
  }
  lassign $times in out
  set early [expr {max([lindex $out 0] - [lindex $in 0], [lindex $out 2] - [lindex $in 2])}]
  set late [expr {min([lindex $out 1] - [lindex $in 1], [lindex $out 3] - [lindex $in 3])}]
  return [list $early $late]
}

# buffers from an input port to the one pin it feeds, and that pin
proc port_chain {bterm} {
  set cells {}
  set net [$bterm getNet]
  set ports 1
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != $ports} {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [list $cells [get_pins [$inst getName]/[[[lindex $loads 0] getMTerm] getName]]]
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm Y] getNet]
    set ports 0
  }
  return {}
}

# worst setup (0) or hold (1) slack of a dict of scenes
proc worst_slack_of {slacks index} {
  return [tcl::mathfunc::min {*}[lmap {scene pair} $slacks {lindex $pair $index}]]
}

# hold buffers to take off input ports whose setup at SS is under the margin
# A port budget counts from the reference register's late clock to the capture register's early
# one, with no credit for their shared path, so the derates take about 7% of the insertion at each
# end. Hold repair on estimated wires pads these inputs for FF, where a buffer gives half of what
# it costs at SS. Buffers come off one at a time, the one that gains most first, while hold at
# every corner stays above the hold margin.
proc port_padding_trims {setup_margin hold_margin} {
  set trims {}
  set scenes [string tolower $::timing_corners]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set chain [port_chain $bterm]
    if {![llength $chain]} {
      continue
    }
    lassign $chain cells end
    set padding [lsearch -all -inline $cells hold*]
    if {![llength $padding]} {
      continue
    }
    # a chain that ends on a gate rather than a register input has no check of its own, and keeps its padding
    if {[catch {
      set slacks {}
      foreach scene $scenes {
        dict set slacks $scene [list [scene_slack $end $scene max] [scene_slack $end $scene min]]
      }
    } message]} {
      puts "port padding: [$bterm getName] keeps its padding, $message"
      continue
    }
    set before [worst_slack_of $slacks 0]
    set taken {}
    while {[worst_slack_of $slacks 0] < $setup_margin} {
      set best {}
      foreach cell $padding {
        if {$cell in $taken} {
          continue
        }
        set after {}
        foreach scene $scenes {
          lassign [buffer_delay $cell $scene] early late
          lassign [dict get $slacks $scene] setup hold
          dict set after $scene [list [expr {$setup + $late}] [expr {$hold - $early}]]
        }
        if {[worst_slack_of $after 1] >= $hold_margin &&
            ($best eq "" || [worst_slack_of $after 0] > [worst_slack_of [lindex $best 1] 0])} {
          set best [list $cell $after]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best cell slacks
      lappend taken $cell
    }
    set hold [join [lmap {scene pair} $slacks {format "%.1f ps at %s" [lindex $pair 1] [string toupper $scene]}] ", "]
    if {[llength $taken]} {
      puts [format "port padding: %s setup %.1f ps, %.1f ps without %s, hold %s" [$bterm getName] $before \
        [worst_slack_of $slacks 0] [join $taken " and "] $hold]
      lappend trims {*}$taken
    } elseif {$before < $setup_margin} {
      puts [format "port padding: %s setup %.1f ps, hold %s, and no hold buffer can come off" [$bterm getName] $before $hold]
    }
  }
  puts "port padding: [llength $trims] hold buffers to take off input ports"
  return $trims
}

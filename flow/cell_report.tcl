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
proc finish {} {
  puts "measure: $::failures failed"
  exit [expr {$::failures > 0}]
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

source $::env(MEASURE_LIMITS)
set layouts {}
foreach pair $::env(MEASURE_DEFS) {
  lassign [split $pair =] level file
  dict set layouts $level $file
}
# the placed layout is the one that the flow writes beside the later stages of the level
set placed_layouts {}
foreach level [concat $blocks $top] {
  if {![dict exists $layouts $level] || ![file readable [dict get $layouts $level]]} {
    report 0 input "no layout of $level"
    continue
  }
  set placed_layout [file join [file dirname [dict get $layouts $level]] placed.def]
  if {![file readable $placed_layout]} {
    report 0 input "no placed layout of $level ($placed_layout)"
  }
  dict set placed_layouts $level $placed_layout
}
foreach lef [concat $tech_lef $cell_lefs] {
  if {![file readable $lef]} {
    report 0 input "$lef is missing"
  }
}
if {$failures > 0} {
  finish
}

# kind of a cell, by the names that synthesis and the stages of the flow give
# Unknown names are counted apart and fail the kinds check, so that the breakdown never hides a cell.
set kinds {logic scan_flop scan_buffer scan_enable repair port hold clock}
set kind_titles {
  logic "synthesized logic"
  scan_flop "scan flops, extra area"
  scan_buffer "scan buffers, gates"
  scan_enable "scan enable tree"
  repair "repair"
  port "port buffers"
  hold "hold cells"
  clock "clock buffers, gates"
}
proc kind_of {name master} {
  if {[string match ICG* $master] || [regexp {^(clkbuf_|clkload|macro_clock|macro_tap|partition_balance)} $name]} {
    return clock
  }
  if {[regexp {^(scan_tap_|scan_out_gate_)} $name]} {
    return scan_buffer
  }
  if {[regexp {^hold\d+$} $name]} {
    return hold
  }
  if {[regexp {^(input|output)\d+$} $name]} {
    return port
  }
  if {[regexp {^(rebuffer|load_slew|max_length|remap)\d+$} $name]} {
    return repair
  }
  if {[regexp {^_\d+_$|[.$]} $name] || [string match TIE* $master]} {
    return logic
  }
  return other
}

# buffers that repair and port buffering put on scan_en
proc scan_enable_tree {block} {
  set tree {}
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return $tree
  }
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]] ||
          [kind_of [$inst getName] [[$inst getMaster] getName]] ni {repair port}} {
        continue
      }
      dict set tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc tally {tallies kind area} {
  upvar $tallies kind_cells
  lassign [dict get $kind_cells $kind] number sum
  dict set kind_cells $kind [list [incr number] [expr {$sum + $area}]]
}

# hold cells by the flop input that they serve, traced back through buffers and inverters
proc trace_back {net} {
  set holds {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set pins [$net getBTerms]
      return [list [expr {[llength $pins] ? "pin [[lindex $pins 0] getName]" : "none"}] $holds]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return [list [list flop $inst] $holds]
    }
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV)} $master]} {
      return [list logic $holds]
    }
    if {[kind_of [$inst getName] $master] eq "hold"} {
      lappend holds $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $holds]
}
set hold_paths {scan_same scan_other pin data_same data_other data_logic}
proc hold_paths {block} {
  set paths {}
  foreach path $::hold_paths {
    dict set paths $path [list 0 0 0.0]
  }
  set seen {}
  set pins {}
  set clock_nets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    dict set clock_nets $clock 1
    foreach input {SI D} {
      set net [[$inst findITerm $input] getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign [trace_back $net] source holds
      if {[lindex $source 0] eq "pin"} {
        set path pin
      } elseif {[lindex $source 0] eq "flop"} {
        set same [expr {[[[lindex $source 1] findITerm CLK] getNet] eq $clock}]
        set path [expr {$input eq "SI" ? ($same ? "scan_same" : "scan_other") : ($same ? "data_same" : "data_other")}]
      } else {
        set path data_logic
      }
      lassign [dict get $paths $path] links cells area
      foreach hold $holds {
        if {![dict exists $seen $hold]} {
          dict set seen $hold 1
          incr cells
          set area [expr {$area + [master_area [$hold getMaster]]}]
          if {$path eq "pin"} {
            dict incr pins [regsub {\[.*} [lindex $source 1] {}]
          }
        }
      }
      dict set paths $path [list [incr links] $cells $area]
    }
  }
  return [list $paths [dict size $seen] [dict size $clock_nets] $pins]
}

# repair buffers by the net that they serve, each net with every buffer tree that hangs on it
proc repair_nets {block scan_enable} {
  set nets {}
  foreach group {pins wide long other remap loose} {
    dict set nets $group [list 0 0.0]
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {[kind_of [$inst getName] [[$inst getMaster] getName]] ne "repair" || [dict exists $scan_enable [$inst getName]]} {
      continue
    }
    if {[string match remap* [$inst getName]]} {
      lassign [dict get $nets remap] cells area
      dict set nets remap [list [incr cells] [expr {$area + [master_area [$inst getMaster]]}]]
      continue
    }
    dict set buffers $inst 1
  }
  set roots {}
  dict for {buffer yes} $buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $buffers [$driver getInst]]} {
          dict set roots [$iterm getNet] 1
        }
      }
    }
  }
  set widest {}
  dict for {root yes} $roots {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" && ![llength [$root getBTerms]]} {
      continue
    }
    if {$driver eq "NULL"} {
      set name [[lindex [$root getBTerms] 0] getName]
      lassign [[[lindex [$root getBTerms] 0] getBBox] ll] x y
      set from_pin 1
    } else {
      set name [[$driver getInst] getName]
      lassign [$driver getAvgXY] found x y
      set from_pin [expr {[kind_of $name [[[$driver getInst] getMaster] getName]] eq "port"}]
    }
    set box [list $x $y $x $y]
    set cells 0
    set area 0.0
    set loads 0
    set todo [list $root]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $buffers $inst]} {
          dict unset buffers $inst
          incr cells
          set area [expr {$area + [master_area [$inst getMaster]]}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend todo [$output getNet]
            }
          }
          continue
        }
        incr loads
        lassign [$iterm getAvgXY] found x y
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
      incr loads [llength [$net getBTerms]]
    }
    lassign $box x0 y0 x1 y1
    set span [um [expr {$x1 - $x0 + $y1 - $y0}]]
    if {$from_pin} {
      set group pins
    } elseif {$loads >= 16} {
      set group wide
    } elseif {$span >= 60} {
      set group long
    } else {
      set group other
    }
    lassign [dict get $nets $group] number sum
    dict set nets $group [list [expr {$number + $cells}] [expr {$sum + $area}]]
    lappend widest [list $loads $span $cells $name]
  }
  dict for {buffer yes} $buffers {
    lassign [dict get $nets loose] number sum
    dict set nets loose [list [incr number] [expr {$sum + [master_area [$buffer getMaster]]}]]
  }
  return [list $nets [lrange [lsort -integer -decreasing -index 0 $widest] 0 2]]
}

# cells of one layout by threshold voltage and by kind, with the area of cells and rows
# A scan flop counts as synthesized logic at the area of the plain flop of its size, and its
# row of scan flops gives the rest.
proc survey {file} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_def $file
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count {SL 0 L 0 R 0 other 0}
  set cells 0.0
  set placed {}
  set kind_cells {}
  foreach kind [concat $::kinds taps other] {
    dict set kind_cells $kind [list 0 0.0]
  }
  set unknown {}
  set scan_enable [scan_enable_tree $block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      dict set placed $name [list [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      continue
    }
    set area [master_area $master]
    if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
      tally kind_cells taps $area
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      continue
    }
    set cells [expr {$cells + $area}]
    if {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr count $flavour
    } else {
      dict incr count other
    }

    set kind [kind_of $name [$master getName]]
    if {[dict exists $scan_enable $name]} {
      set kind scan_enable
    }
    if {$kind eq "other"} {
      lappend unknown "$name ([$master getName])"
    }
    if {[regexp {^SDFHx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
      set size [expr {min($size, 3)}]
      set extra [expr {[master_area [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]] -
        [master_area [$db findMaster DFFHQNx${size}_ASAP7_75t_$flavour]]}]
      tally kind_cells scan_flop $extra
      set area [expr {$area - $extra}]
    }
    tally kind_cells $kind $area
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  set die [$block getDieArea]
  set outline [list [um [$die dx]] [um [$die dy]]]
  set holds [hold_paths $block]
  set repairs [repair_nets $block $scan_enable]
  ord::clear
  return [list $count $cells $rows $outline $placed $kind_cells $unknown $holds $repairs]
}

foreach level [concat $blocks $top] {
  puts "layout of $level: [dict get $layouts $level], placed [dict get $placed_layouts $level]"
  dict set survey $level [survey [dict get $layouts $level]]
  dict set placed_survey $level [survey [dict get $placed_layouts $level]]
}

# copies of each level in the top
set placed [lindex [dict get $survey $top] 4]
set copies_of [dict create $top 1]
foreach level $blocks {
  dict set copies_of $level 0
  dict for {name site} $placed {
    if {[lindex $site 0] eq $level} {
      dict incr copies_of $level
    }
  }
}

# threshold voltage mix, by level and for the whole block with every partition copy counted
puts "cells by threshold voltage, fill and taps left out"
puts "level            copies     LVT     RVT    SLVT   other   SLVT share"
set total {SL 0 L 0 R 0 other 0}
foreach level [concat $blocks $top] {
  set count [lindex [dict get $survey $level] 0]
  set copies [dict get $copies_of $level]
  dict for {flavour number} $count {
    dict incr total $flavour [expr {$copies * $number}]
  }
  set all [tcl::mathop::+ {*}[dict values $count]]
  set share [expr {$all > 0 ? double([dict get $count SL]) / $all : 1.0}]
  puts [format "%-16s %6d %7d %7d %7d %7d %11.1f%%" $level $copies [dict get $count L] [dict get $count R] \
    [dict get $count SL] [dict get $count other] [expr {100 * $share}]]
  report [expr {$all > 0 && $share <= $limit(slvt_share)}] slvt/$level \
    [format "%.1f%% of %d cells against %.0f%%" [expr {100 * $share}] $all [expr {100 * $limit(slvt_share)}]]
}
set all [tcl::mathop::+ {*}[dict values $total]]
set share [expr {double([dict get $total SL]) / $all}]
puts [format "%-16s %6s %7d %7d %7d %7d %11.1f%%" block "" [dict get $total L] [dict get $total R] \
  [dict get $total SL] [dict get $total other] [expr {100 * $share}]]
report [expr {$share <= $limit(slvt_share)}] slvt/block \
  [format "%.1f%% of %d cells against %.0f%%" [expr {100 * $share}] $all [expr {100 * $limit(slvt_share)}]]

# cells by kind, placed and in the level's latest layout
proc stage_of {level} {
  return [file rootname [file tail [dict get $::layouts $level]]]
}
proc kind_line {title first second rows_first rows_second} {
  lassign $first cells_first area_first
  lassign $second cells_second area_second
  puts [format "%-24s %7d %9.1f %7.2f %7d %9.1f %7.2f" $title $cells_first $area_first \
    [expr {$rows_first > 0 ? 100 * $area_first / $rows_first : 0}] $cells_second $area_second \
    [expr {$rows_second > 0 ? 100 * $area_second / $rows_second : 0}]]
}
set cell_counts {}
foreach level [concat $blocks $top] {
  lassign [dict get $placed_survey $level] placed_count placed_cells placed_rows placed_outline placed_partitions \
    placed_kinds placed_unknown
  lassign [dict get $survey $level] count cells rows outline partitions kind_cells unknown
  puts [format "\ncells of %s by kind, fill and taps left out, in points of %.0f um2 of rows" $level $rows]
  puts [format "%-24s %25s %25s" "" placed [stage_of $level]]
  puts [format "%-24s %7s %9s %7s %7s %9s %7s" kind cells um2 points cells um2 points]
  set sums {}
  foreach survey_kinds [list $placed_kinds $kind_cells] {
    set number 0
    foreach kind [concat $kinds other] {
      if {$kind ne "scan_flop"} {
        incr number [lindex [dict get $survey_kinds $kind] 0]
      }
    }
    lappend sums $number
  }
  foreach kind [concat $kinds other] {
    if {$kind eq "other" && ![llength $placed_unknown] && ![llength $unknown]} {
      continue
    }
    set title [expr {$kind eq "other" ? "no known kind" : [dict get $kind_titles $kind]}]
    kind_line $title [dict get $placed_kinds $kind] [dict get $kind_cells $kind] $placed_rows $rows
  }
  kind_line "in the rows" [list [lindex $sums 0] $placed_cells] [list [lindex $sums 1] $cells] $placed_rows $rows
  kind_line "taps, left out" [dict get $placed_kinds taps] [dict get $kind_cells taps] $placed_rows $rows
  dict set cell_counts $level $sums
  report [expr {![llength $placed_unknown] && ![llength $unknown]}] kinds/$level \
    [expr {[llength $placed_unknown] || [llength $unknown] ?
      "[llength $placed_unknown] placed cells and [llength $unknown] in [stage_of $level] of no known kind, such as [lindex [concat $placed_unknown $unknown] 0]" :
      "every cell of both layouts is of a known kind"}]
}
puts "\nscan flops are counted among the synthesized cells, at the area of the plain flop of their size"

# cells of the whole block with every partition copy counted
puts "\nlevel            copies    placed    latest"
set block_counts {0 0}
foreach level [concat $blocks $top] {
  set copies [dict get $copies_of $level]
  lassign [dict get $cell_counts $level] placed_number number
  puts [format "%-16s %6d %9d %9d (%s)" $level $copies $placed_number $number [stage_of $level]]
  set block_counts [list [expr {[lindex $block_counts 0] + $copies * $placed_number}] \
    [expr {[lindex $block_counts 1] + $copies * $number}]]
}
puts [format "%-16s %6s %9d %9d" block "" {*}$block_counts]

# repair cells by the net that they serve, and hold cells by the input that they serve
set repair_titles {
  pins "nets from pins of the level"
  wide "nets of 16 loads or more"
  long "fewer loads over 60 um or more"
  other "other nets"
  remap "remapped logic"
  loose "buffers off any driven net"
}
set hold_titles {
  scan_same "scan input, flop on its clock net"
  scan_other "scan input, flop on another net"
  pin "input from a pin of the level"
  data_same "data input, flop on its clock net"
  data_other "data input, flop on another net"
  data_logic "data input from logic or a macro"
}
foreach level [concat $blocks $top] {
  lassign [dict get $placed_survey $level] placed_count placed_cells placed_rows placed_outline placed_partitions \
    placed_kinds placed_unknown placed_holds placed_repairs
  lassign [dict get $survey $level] count cells rows outline partitions kind_cells unknown holds repairs
  puts [format "\nrepair cells of %s by the net that they serve" $level]
  puts [format "%-32s %17s %17s" "" placed [stage_of $level]]
  puts [format "%-32s %7s %9s %7s %9s" net cells points cells points]
  dict for {group title} $repair_titles {
    lassign [dict get [lindex $placed_repairs 0] $group] placed_number placed_area
    lassign [dict get [lindex $repairs 0] $group] number area
    if {$group eq "loose" && $placed_number == 0 && $number == 0} {
      continue
    }
    puts [format "%-32s %7d %9.2f %7d %9.2f" $title $placed_number [expr {$placed_rows > 0 ? 100 * $placed_area / $placed_rows : 0}] \
      $number [expr {$rows > 0 ? 100 * $area / $rows : 0}]]
  }
  foreach net [lindex $placed_repairs 1] {
    lassign $net loads span buffers name
    puts [format "widest placed: %s, %d loads over %.0f um, %d buffers" $name $loads $span $buffers]
  }

  lassign $holds paths counted clock_nets pins
  puts [format "\nhold cells of %s by the input that they serve, in %s" $level [stage_of $level]]
  puts [format "%-36s %7s %7s %9s" input links cells points]
  foreach path $hold_paths {
    lassign [dict get $paths $path] links number area
    puts [format "%-36s %7d %7d %9.2f" [dict get $hold_titles $path] $links $number [expr {$rows > 0 ? 100 * $area / $rows : 0}]]
  }
  lassign [dict get $kind_cells hold] all_holds
  puts [format "%-36s %7s %7d" "elsewhere" "" [expr {$all_holds - $counted}]]
  set busiest {}
  foreach {pin number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pins] 0 5] {
    lappend busiest "$pin $number"
  }
  puts "scan flops on $clock_nets clock nets; hold cells behind pins: [expr {[llength $busiest] ? [join $busiest {, }] : {none}}]"
}

# utilization: cell area over the area of the rows, cut at the halos
# The bound holds for the placed layout, and the latest one is shown beside it.
puts [format "\nlevel              rows um2    placed    latest   placed over the plan's %.0f%%" [expr {100 * $limit(utilization_plan)}]]
foreach level [concat $blocks $top] {
  lassign [dict get $placed_survey $level] placed_count placed_cells placed_rows
  lassign [dict get $survey $level] count cells rows
  set placed_utilization [expr {$placed_rows > 0 ? $placed_cells / $placed_rows : 1.0}]
  set utilization [expr {$rows > 0 ? $cells / $rows : 1.0}]
  if {$level eq $top} {
    puts [format "%-16s %10.0f %8.1f%% %8.1f%% (%s)" $level $rows [expr {100 * $placed_utilization}] \
      [expr {100 * $utilization}] [stage_of $level]]
  } else {
    puts [format "%-16s %10.0f %8.1f%% %8.1f%% %+12.1f points (%s)" $level $rows [expr {100 * $placed_utilization}] \
      [expr {100 * $utilization}] [expr {100 * ($placed_utilization - $limit(utilization_plan))}] [stage_of $level]]
    report [expr {$placed_utilization <= $limit(utilization_max)}] utilization/$level \
      [format "%.1f%% of the rows placed, %+.1f points from the plan's %.0f%%, against at most %.0f%%; %.1f%% in %s" \
        [expr {100 * $placed_utilization}] [expr {100 * ($placed_utilization - $limit(utilization_plan))}] \
        [expr {100 * $limit(utilization_plan)}] [expr {100 * $limit(utilization_max)}] [expr {100 * $utilization}] \
        [stage_of $level]]
  }
}

# partitions at the top: each as large as its own layout's outline, and the plain channels between neighbours
puts "\npartition      at                   outline            view"
set boxes {}
dict for {name site} $placed {
  lassign $site master x0 y0 x1 y1
  if {![dict exists $survey $master]} {
    report 0 partition/$name "$master has no layout of its own"
    continue
  }
  lassign [lindex [dict get $survey $master] 3] width height
  puts [format "%-14s %7.2f %7.2f   %7.2f x %7.2f   %7.2f x %7.2f" $name $x0 $y0 $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  set fits [expr {abs(($x1 - $x0) - $width) < 0.001 && abs(($y1 - $y0) - $height) < 0.001}]
  if {!$fits} {
    report 0 partition/$name [format "view %.3f x %.3f um, own layout %.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $width $height]
  }
  dict set boxes $name [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}
if {[dict size $boxes] < 2} {
  report 0 channels "[dict size $boxes] partitions at the top, no channel to measure"
  finish
}

# a channel lies between two partitions that face each other with nothing else between them
proc between {one two axis} {
  lassign $one ax0 ay0 ax1 ay1
  lassign $two bx0 by0 bx1 by1
  if {$axis eq "x"} {
    return [list [expr {$bx0 - $ax1}] [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
  }
  return [list [expr {$by0 - $ay1}] [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
}
puts "\nchannel                          width um   facing um"
set channels 0
set names [lsort [dict keys $boxes]]
foreach one $names {
  foreach two $names {
    if {$one eq $two} {
      continue
    }
    foreach axis {x y} {
      lassign [between [dict get $boxes $one] [dict get $boxes $two] $axis] width low high
      if {$width < 0 || $high <= $low} {
        continue
      }
      set blocked 0
      foreach other $names {
        if {$other in [list $one $two]} {
          continue
        }
        lassign [between [dict get $boxes $one] [dict get $boxes $other] $axis] gap other_low other_high
        if {$gap >= 0 && $gap < $width && $other_high > $low && $other_low < $high} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr channels
      puts [format "%-32s %8.2f %10.2f" "$one to $two" $width [expr {$high - $low}]]
      report [expr {$width <= $limit(channel_max) + 0.001}] channel/$one/$two \
        [format "%.2f um against at most %.1f um" $width $limit(channel_max)]
    }
  }
}
foreach one $names {
  foreach two $names {
    if {$one < $two} {
      lassign [dict get $boxes $one] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $two] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        report 0 overlap/$one/$two "the partitions overlap"
      }
    }
  }
}
report [expr {$channels > 0}] channels "$channels channels between [dict size $boxes] partitions"
finish

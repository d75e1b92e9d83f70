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
foreach level [concat $blocks $top] {
  if {![dict exists $layouts $level] || ![file readable [dict get $layouts $level]]} {
    report 0 input "no layout of $level"
  }
}
foreach lef [concat $tech_lef $cell_lefs] {
  if {![file readable $lef]} {
    report 0 input "$lef is missing"
  }
}
if {$failures > 0} {
  finish
}

# cells of one level by threshold voltage, with the area of cells and rows
proc survey {level} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_def [dict get $::layouts $level]
  set block [ord::get_db_block]
  set count {SL 0 L 0 R 0 other 0}
  set cells 0.0
  set placed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      dict set placed [$inst getName] [list [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr count $flavour
    } else {
      dict incr count other
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  set die [$block getDieArea]
  set outline [list [um [$die dx]] [um [$die dy]]]
  ord::clear
  return [list $count $cells $rows $outline $placed]
}

foreach level [concat $blocks $top] {
  puts "layout of $level: [dict get $layouts $level]"
  dict set survey $level [survey $level]
}

# threshold voltage mix, by level and for the whole block with every partition copy counted
puts "cells by threshold voltage, fill and taps left out"
puts "level            copies     LVT     RVT    SLVT   other   SLVT share"
set placed [lindex [dict get $survey $top] 4]
set total {SL 0 L 0 R 0 other 0}
foreach level [concat $blocks $top] {
  set count [lindex [dict get $survey $level] 0]
  set copies 1
  if {$level ne $top} {
    set copies 0
    dict for {name site} $placed {
      if {[lindex $site 0] eq $level} {
        incr copies
      }
    }
  }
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

# utilization: cell area over the area of the rows, cut at the halos
puts [format "\nlevel            cells um2    rows um2   utilization   over the plan's %.0f%%" [expr {100 * $limit(utilization_plan)}]]
foreach level [concat $blocks $top] {
  lassign [dict get $survey $level] count cells rows
  set utilization [expr {$rows > 0 ? $cells / $rows : 1.0}]
  if {$level eq $top} {
    puts [format "%-16s %10.0f %11.0f %12.1f%%" $level $cells $rows [expr {100 * $utilization}]]
  } else {
    puts [format "%-16s %10.0f %11.0f %12.1f%% %+12.1f points" $level $cells $rows [expr {100 * $utilization}] \
      [expr {100 * ($utilization - $limit(utilization_plan))}]]
    report [expr {$utilization <= $limit(utilization_max)}] utilization/$level \
      [format "%.1f%% of the rows, %+.1f points from the plan's %.0f%%, against at most %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * ($utilization - $limit(utilization_plan))}] [expr {100 * $limit(utilization_plan)}] \
        [expr {100 * $limit(utilization_max)}]]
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

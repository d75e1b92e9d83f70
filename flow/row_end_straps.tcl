# M5 pairs at the row ends beside the macro halos, added to the built grid once the cells are
# placed and the clock tree is built, ahead of global routing
#
# The rails stop at a halo, so the cells at a row end are fed along the rails from the nearest M5
# pair alone, which can lie a whole pitch away. The macros' clock buffers and the buffers on their
# inputs gather at the row end beside the macro pins. A level that sets row_end_straps gets a
# VDD and VSS pair just inside each row end beside a halo, unless a pair of the regular straps
# already lies within row_end_reach of it. Added after placement, the pairs leave the placement
# and the clock tree as they were.

if {![info exists row_end_straps] || !$row_end_straps} {
  return
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
# VDD 0.12, gap 0.072, VSS 0.12, as the regular M5 pairs
set pair_width 0.312
set inset 0.2

# the halo boxes, in x, of every macro
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  lappend halos [list [expr {double([$box xMin]) / $dbu - $macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo}]]
}

# a pair just outside each halo edge that faces rows, and not over another halo
set ends {}
foreach halo $halos {
  lassign $halo left right
  foreach x [list [expr {$left - $inset - $pair_width}] [expr {$right + $inset}]] {
    if {$x < $core_x0 + $pair_width || $x + $pair_width > $core_x1 - $pair_width} {
      continue
    }
    set covered 0
    foreach other $halos {
      lassign $other other_left other_right
      if {$x < $other_right && $x + $pair_width > $other_left} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend ends [format %.3f $x]
    }
  }
}
if {[llength $ends] == 0} {
  error "row end straps: no row end beside a halo"
}

# The grid's generator can't add straps to a built grid, so each new pair copies the nearest
# regular pair in the same channel, with its vias down to the rails and up to M6, shifted in x.
# Rows run through a channel unbroken, so both cross the same rails and straps.
proc strap_shapes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}
proc copy_strap {net template dx} {
  set x0 [$template xMin]
  set x1 [$template xMax]
  set count 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $x0 || [$box xMax] > $x1} {
        continue
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        odb::dbSBox_create $swire $via [expr {$x + $dx}] $y [$box getWireShapeType]
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
          [expr {[$box xMax] + $dx}] [$box yMax] [$box getWireShapeType]
      }
      incr count
    }
  }
  return $count
}

# vertical M5 straps of each net, by their left edge
set straps {}
foreach net {VDD VSS} {
  foreach box [strap_shapes $net M5] {
    if {[$box getDY] > 50 * $dbu && [$box getDX] == round(0.12 * $dbu)} {
      dict lappend straps $net $box
    }
  }
}

proc same_channel {a b halos} {
  foreach halo $halos {
    lassign $halo left right
    if {max($a, $b) > $left && min($a, $b) < $right} {
      return 0
    }
  }
  return 1
}

# regular pairs: a VDD strap and the VSS strap 0.192 um to one side, by the pair's left edge
set pairs {}
foreach vdd [dict get $straps VDD] {
  foreach vss [dict get $straps VSS] {
    if {abs([$vss xMin] - [$vdd xMin]) == round(0.192 * $dbu)} {
      lappend pairs [list [expr {double(min([$vdd xMin], [$vss xMin])) / $dbu}] $vdd $vss]
    }
  }
}
if {[llength $pairs] == 0} {
  error "row end straps: no regular M5 pair"
}

set added 0
foreach x [lsort -real -unique $ends] {
  # the nearest regular pair in the same channel, which also serves as the template
  # (a pair over a halo feeds no row there)
  set template {}
  foreach pair $pairs {
    set left [lindex $pair 0]
    if {[same_channel $left $x $halos] &&
        ($template eq "" || abs($left - $x) < abs([lindex $template 0] - $x))} {
      set template $pair
    }
  }
  if {$template eq ""} {
    error "row end straps: no regular pair in the channel of $x"
  }
  set away [expr {abs([lindex $template 0] - $x)}]
  if {$away < $row_end_reach} {
    puts [format "row end straps: pair at %.3f skipped, a regular pair lies %.2f um away" $x $away]
    continue
  }
  lassign $template left vdd vss
  set dx [expr {round(($x - $left) * 1000) * round($dbu / 1000.0)}]
  set shapes [expr {[copy_strap VDD $vdd $dx] + [copy_strap VSS $vss $dx]}]
  puts [format "row end straps: pair at %.3f from the pair at %.3f, %d shapes, the nearest regular pair %.2f um away" \
    $x $left $shapes $away]
  incr added
}
puts "row end straps: $added pairs"

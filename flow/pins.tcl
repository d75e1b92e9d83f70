source [file join [file dirname [info script]] common.tcl]

open_stage 2_macros

set block [ord::get_db_block]
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {($pattern eq $name) || ([string first * $pattern] >= 0 && [string match $pattern $name])} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# clock in the middle of the south edge
place_pin -pin_name $clock_pin -layer [lindex $pin_groups 0 1] \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# scan ports in index order from west to east
lassign $scan_side side layer
set scan_ins [lsort -dictionary [ports_matching $scan_in_ports]]
set scan_outs [lsort -dictionary [ports_matching $scan_out_ports]]
set count [llength $scan_ins]
set pitch [expr {($die_width - 2 * $scan_edge) / $count}]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$scan_edge + ($index + 0.5) * $pitch}]
  place_pin -pin_name [lindex $scan_ins $index] -layer $layer \
    -location [list [expr {$x - 0.25 * $pitch}] $die_height] -force_to_die_boundary
  place_pin -pin_name [lindex $scan_outs $index] -layer $layer \
    -location [list [expr {$x + 0.25 * $pitch}] $die_height] -force_to_die_boundary
}

# the other ports by side
set hor_layers {}
set ver_layers {}
foreach group $pin_groups {
  lassign $group side layer patterns range
  set names {}
  foreach name [ports_matching $patterns] {
    if {$name ni [concat $clock_pin $scan_ins $scan_outs]} {
      lappend names $name
    }
  }
  if {$range eq ""} {
    set region $side:*
  } else {
    set region $side:[join $range -]
  }
  set_io_pin_constraint -pin_names $names -region $region
  if {$side in {left right}} {
    lappend hor_layers $layer
  } else {
    lappend ver_layers $layer
  }
}
place_pins -hor_layers [lsort -unique $hor_layers] -ver_layers [lsort -unique $ver_layers] \
  -min_distance 2 -min_distance_in_tracks

save_stage 3_pins

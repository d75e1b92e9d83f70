source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp $macro_key $name -> key] || ![info exists macro_site($key)]} {
    error "macros: no site for $name"
  }
  if {[dict exists $placed $key]} {
    error "macros: $name and [dict get $placed $key] both take site $key"
  }
  dict set placed $key $name
  lassign $macro_site($key) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
if {[dict size $placed] != [array size macro_site]} {
  error "macros: [dict size $placed] macros for [array size macro_site] sites"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# cell area against the rows left after macros and halos
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "macros: cells %.0f um2 in rows of %.0f um2, utilization %.3f" \
  $cell_area $row_area [expr {$cell_area / $row_area}]]

save_stage 2_macros

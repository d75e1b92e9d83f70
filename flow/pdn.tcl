source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps up to the supply pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# mesh over the partitions
# M6 to M7 cuts need a pitch of their own, because the default array breaks the V6 spacing rule.
if {$supply_top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  # the offset keeps one M8 pair at the top of the strip, just below the partitions, whose own M8
  # replaces the core straps over them
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 1.5
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # M7 pairs and the full M8 over each partition, in place of the core straps
  # The IR solver draws a partition's current at the middle of each of its supply pins, so one M7
  # pair straddles that middle. M8 stays sparse over the strip and the channels, where its
  # coupling would slow the top's M7 wires.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach block $blocks {
    set pin [lindex [[[[ord::get_db] findMaster $block] findMTerm VDD] getMPins] 0]
    set box [lindex [$pin getGeometry] 0]
    set offset [expr {fmod(([$box xMin] + [$box xMax]) / 2.0 / $dbu - 0.308, 1.848)}]
    if {$offset < 0.5} {
      set offset [expr {$offset + 1.848}]
    }
    define_pdn_grid -name $block -macro -cells $block -halo 0
    add_pdn_stripe -grid $block -layer M7 -width 0.544 -spacing 0.072 -pitch 1.848 -offset [format %.3f $offset] \
      -starts_with POWER
    add_pdn_stripe -grid $block -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
    add_pdn_connect -grid $block -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $block -layers {M7 M8}
    add_pdn_connect -grid $block -layers {M8 M9} -cut_pitch 0.114
  }
}

# SRAM supply pins on M4, joined to the M5 straps
if {[llength $blocks] == 0} {
  define_pdn_grid -name srams -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid srams -layers {M4 M5}
}

pdngen

save_stage 4_pdn

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $out/10_groute.def

# the viewer's heat map needs routes of its own session, so the placed design is routed again
# on the same layers
if {[info exists clock_route_layers]} {
  set_routing_layers -signal $route_layers -clock $clock_route_layers
} else {
  set_routing_layers -signal $route_layers
}
# clock rules are dropped here, because this router stops on some clock nets that carry them
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -allow_congestion -verbose

set picture $out/${level}_congestion.png
gui::show [subst -nocommands {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 700 $picture
  exit
}] false

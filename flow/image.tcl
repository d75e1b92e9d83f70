source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $out/placed.def

# display controls act only inside the viewer, so the pictures are taken there
set picture $out/${level}_placed.png
set congestion $out/${level}_rudy.png
gui::show [subst -nocommands {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 800 $picture
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width 800 $congestion
  exit
}] false

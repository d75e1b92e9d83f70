source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $out/13_final.def

# fill and supply wires hidden, so that the cells, the clock and signal routes show
set picture $out/${level}_routed.png
gui::show [subst -nocommands {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1000 $picture
  exit
}] false

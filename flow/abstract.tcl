source [file join [file dirname [info script]] common.tcl]

open_stage 8_detail

# the timing view is written without the port drivers, which would be counted into every arc
set source [open $sdc]
set view_sdc $out/abstract.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_timing_model -library_name ${level}_ss $out/${level}_ss.lib

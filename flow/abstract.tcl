source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 13_final

# the timing view is written without the port drivers, which would be counted into every arc
set source [open $sdc]
set view ${level}_[string tolower $corner]
set view_sdc $out/$view.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_spef $out/$view.spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# one corner a session, so that each view keeps its own clock to output
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
write_timing_model -library_name $view $out/$view.lib

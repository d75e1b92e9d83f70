source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 13_final

set handoff $::env(HANDOFF_OUT)
set view ${level}_[string tolower $corner]
file mkdir $handoff

# one corner a session, from the constraints without port drivers, so that each view keeps its own
# clock to output and no arc counts the driver of the port
read_spef $out/$view.spef
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The abstract is declared mirror-symmetric about its y axis, so that the second block of the chip
# can face the first. The writer declares no symmetry, which would hold every instance to R0.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
  set file [open $handoff/$level.lef]
  set text [read $file]
  close $file
  if {![regsub {\n(\s*)CLASS BLOCK ;\n} $text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY Y ;\n" text]} {
    error "no CLASS BLOCK line in $handoff/$level.lef"
  }
  set file [open $handoff/$level.lef w]
  puts -nonewline $file $text
  close $file
}
write_timing_model -library_name $view $handoff/$view.lib

source [file join [file dirname [info script]] common.tcl]
source $::env(MEASURE_LIMITS)

set failures 0
proc report {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}
proc finish {} {
  puts "measure: $::failures failed"
  exit [expr {$::failures > 0}]
}
proc level_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {[string first / $name] > 0 && $head in $::partitions ? $head : $::top}]
}

# inputs
# the partitions are linked as netlists, so their own views and LEFs stay out
foreach block $blocks {
  set libs [lsearch -all -inline -not -exact $libs $build/$block/place/${block}_[string tolower $corner].lib]
  set cell_lefs [lsearch -all -inline -not -exact $cell_lefs $build/$block/place/$block.lef]
}
set mode $::env(MEASURE_MODE)
set netlists $::env(MEASURE_NETLISTS)
set parasitics {}
foreach pair $::env(MEASURE_PARASITICS) {
  lassign [split $pair =] instance file
  dict set parasitics $instance $file
}
foreach file [concat $netlists [dict values $parasitics] $sdc $libs $cell_lefs] {
  if {![file readable $file]} {
    report 0 input "$file is missing"
  }
}
if {$failures > 0} {
  finish
}

# flat design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $top

set partitions {}
set views {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  } elseif {[get_property $cell ref_name] in $blocks} {
    lappend views [get_full_name $cell]
  }
}
report [expr {$partitions ne "" && $views eq ""}] link \
  "partitions linked as netlists: [join $partitions {, }], left as views: [join [concat $views none] {, }]"

# parasitics of every level, a partition's under its instance
set missing {}
foreach instance [concat $top $partitions] {
  if {![dict exists $parasitics $instance]} {
    lappend missing $instance
  }
}
report [expr {$missing eq ""}] parasitics_files [expr {$missing eq "" ? "one for each of [concat $top $partitions]" : \
  "none for [join $missing {, }]"}]
dict for {instance file} $parasitics {
  if {$instance eq $top} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# constraints
if {$::env(MEASURE_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$::env(MEASURE_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
# the SRAMs have only a typical view, so their arcs keep the further derate that the partitions give them
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */$macro_master]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */$macro_master]

# every net that drives a load must be annotated; unloaded outputs and tie cells may go without
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed 0
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^Found} $line]} {
    set listed [regexp {^Found \d+ unannotated} $line]
    continue
  }
  set name [string trim $line]
  if {!$listed || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set others 1
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    set others 0
  } elseif {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {$pin eq ""} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
    lappend bare $name
  }
}
report [expr {$bare eq ""}] parasitics "[llength $bare] loaded nets without parasitics [lrange $bare 0 4]"

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
open_stage $stage

# cells without a timing view (taps, fill) carry no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[get_lib_cells -quiet $name] eq ""} {
      lappend physical_cells $name
    }
  }
}
puts "left out of the netlist: [lsort $physical_cells]"

write_verilog -remove_cells $physical_cells $::env(FLOW_NETLIST_OUT)

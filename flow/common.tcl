set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set build [file dirname [file dirname $out]]
set platform $::env(PLATFORM_DIR)
set netlist $::env(FLOW_NETLIST)
set sdc $::env(FLOW_SDC)
file mkdir $out

if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source $flow_dir/$level.tcl
}

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend cell_lefs $platform/lef/fakeram_256x128.lef
foreach block $blocks {
  lappend cell_lefs $build/$block/place/$block.lef
}

# the first library read sets the units, so ps and fF come from the cells
# The flow runs at SS. The partitions' views for the other corners are written one corner a session.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner [string toupper $::env(FLOW_CORNER)]
}
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib
foreach block $blocks {
  lappend libs $build/$block/place/${block}_[string tolower $corner].lib
}

# scan flops stay free, so that repair can size them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

proc read_libraries {} {
  foreach lib $::libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::out/$name.odb
}

proc read_timing {} {
  read_sdc $::sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::route_layers
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

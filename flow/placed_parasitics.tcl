source [file join [file dirname [info script]] common.tcl]

# a level's netlist and wire estimate from its placed stage, for flat timing ahead of routing
set stage $::env(MEASURE_STAGE)
set result $::env(MEASURE_OUT)
file mkdir $result

open_stage $stage
source $platform/setRC.tcl
set_routing_layers -signal $route_layers
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# No constraints are read, because the estimate leaves out clock nets and nets held by case
# analysis, and the flat run needs every net of every mode.
estimate_parasitics -placement -spef_file $result/$stage.spef
write_verilog $result/$stage.v

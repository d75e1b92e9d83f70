source [file join [file dirname [info script]] common.tcl]

open_stage 7_global
read_timing

estimate_parasitics -placement
repair_design_every_net
detailed_placement
optimize_mirroring

# timing repair on legal places, so that legalizing moves nothing on the repaired paths
# A level that asks for area recovery has the repair spend the slack beyond its own margin on area:
# it takes buffers out and sizes cells down where slack allows, which keeps the sector's rows under
# their fill bound.
if {[info exists place_area_recovery] && $place_area_recovery} {
  set_opt_config -spend_slack 1
}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 8_detail
write_def $out/placed.def

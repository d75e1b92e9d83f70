source [file join [file dirname [info script]] common.tcl]

open_stage 7_global
read_timing

estimate_parasitics -placement
repair_design_every_net
detailed_placement
optimize_mirroring

# timing repair on legal places, so that legalizing moves nothing on the repaired paths
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 8_detail
write_def $out/placed.def

source [file join [file dirname [info script]] common.tcl]

open_stage 8_detail
read_timing
estimate_parasitics -placement

set report $out/timing_$::env(FLOW_MODE).rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 >> $report

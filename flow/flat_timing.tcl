source [file join [file dirname [info script]] flat_design.tcl]

proc worst_of {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}
proc describe {end} {
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set name $mode/[string tolower $corner]
set path_count 5000
puts "flat timing of $top, mode $mode, corner $corner, clocks $::env(MEASURE_CLOCKS), parasitics $::env(MEASURE_PARASITICS_NOTE)"

# setup at the slow corner only, hold at every corner
foreach delay [expr {$corner eq "SS" ? {max min} : {min}}] {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set bound [expr {$delay eq "max" ? $limit(setup_slack) : $limit(hold_slack)}]

  # worst endpoints, each under the levels its path starts and ends in
  set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {$ends eq ""} {
    report 0 flat_$check/$name "no timed path"
    continue
  }
  set by_level {}
  foreach end $ends {
    set from [level_of [get_full_name [get_property $end startpoint]]]
    set to [level_of [get_full_name [get_property $end endpoint]]]
    dict lappend by_level [expr {$from eq $to ? $from : "$from to $to"}] $end
  }
  set worst [get_property [worst_of $ends] slack]
  puts [format "\n%s: worst slack %.1f ps" $check $worst]
  report_tns -$delay -digits 1
  puts "\n$check by level, worst of the [llength $ends] worst endpoints (ps):"
  foreach key [lsort [dict keys $by_level]] {
    lassign [describe [worst_of [dict get $by_level $key]]] slack from to
    puts [format "  %-30s %8.1f  %s -> %s" $key $slack $from $to]
  }

  # the worst path through the data ports of each partition, each way
  puts "\n$check through partition ports (ps):"
  set crossing ""
  foreach partition $partitions {
    foreach direction {input output} {
      set pins [get_pins $partition/* -filter "direction==$direction"]
      set end [worst_of [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
      if {$end eq ""} {
        puts [format "  %-30s %8s" "$partition $direction" "no path"]
        continue
      }
      lassign [describe $end] slack from to
      puts [format "  %-30s %8.1f  %s -> %s" "$partition $direction" $slack $from $to]
      if {$crossing eq "" || $slack < [lindex $crossing 0]} {
        set crossing [list $slack $pins]
      }
    }
  }

  puts "\nworst $check endpoints:"
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
  if {$crossing ne ""} {
    puts "worst $check paths across a partition boundary:"
    report_checks -through [lindex $crossing 1] -path_delay $delay -group_path_count 2 -endpoint_path_count 1 \
      -sort_by_slack -fields {fanout cap slew} -digits 1
  }

  report [expr {$worst >= $bound}] flat_$check/$name [format "worst %.1f ps against %.1f ps" $worst $bound]
  if {$crossing ne ""} {
    report [expr {[lindex $crossing 0] >= $bound}] flat_${check}_crossing/$name \
      [format "worst across a partition boundary %.1f ps against %.1f ps" [lindex $crossing 0] $bound]
  }
}
# The switch of scan_en in the capture mode: the lead that a change of scan_en needs before the next
# clock edge at the block's pin, to reach every SE pin and scan output, one clock at a time. With an
# input delay of 0 on the clock's edge, a path's slack is one period less that lead.
if {$mode eq "capture"} {
  set port [get_ports scan_en]
  if {$port eq ""} {
    report 0 scan_en_lead/$name "no port scan_en"
  } else {
    unset_case_analysis $port
    puts "\nscan_en switch: lead before the next edge at the block pin, by capturing clock (ps):"
    set timed 0
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock $port
      set end [worst_of [find_timing_paths -from $port -to $clock -path_delay max -group_path_count 1 \
        -endpoint_path_count 1]]
      if {$end eq ""} {
        puts [format "  %-10s no path" [get_name $clock]]
        continue
      }
      incr timed
      set lead [expr {[get_property $clock period] - [get_property $end slack]}]
      puts [format "  %-10s %8.1f  at %s" [get_name $clock] $lead [get_full_name [get_property $end endpoint]]]
      report [expr {$lead <= $limit(scan_en_lead)}] scan_en_lead/$name/[get_name $clock] \
        [format "%.1f ps at %s against %.1f ps" $lead [get_full_name [get_property $end endpoint]] $limit(scan_en_lead)]
    }
    if {!$timed} {
      report 0 scan_en_lead/$name "no timed path from scan_en"
    }
  }
}
finish

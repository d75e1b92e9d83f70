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
finish

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 13_final

set view ${level}_[string tolower $corner]
read_spef $out/$view.spef
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The timing view counts from an ideal edge at the clock pin and leaves the clock uncertainty to
# whoever reads it, so every port is started on its clock with no delay and the uncertainty is set
# to zero. A setup figure is then the period less the slack and a hold figure the negated slack.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set report [open $::env(HANDOFF_TIMING) w]
puts $report "level\t$level\ncorner\t$corner"

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  puts $report "port\t[get_full_name $port]\tinput"
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach port [all_outputs] {
  puts $report "port\t[get_full_name $port]\toutput"
}

# each path group, recovery checks among them, brings its own worst path
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# port to register, one capturing clock at a time
proc port_checks {inputs clock checks} {
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set figures {}
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check delay} $checks {
        set end [worst_end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]]
        if {$end eq ""} {
          continue
        }
        set slack [get_property $end slack]
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        lappend figures [list [get_full_name $port] [get_name $clock] $check $edge $value \
          [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  return $figures
}

set constrained {}
foreach clock [all_clocks] {
  foreach figure [port_checks $data_inputs $clock {setup max hold min}] {
    puts $report [format "arc\t%s\t%s\t%s\t%s\t%.3f\t%s" {*}$figure]
    dict set constrained [lrange $figure 0 3] [lindex $figure 4]
  }
}

# A path delay from a port, such as the asynchronous resets' wire bound, has no place in a view,
# which holds such a port to its clock. Those ports are timed again with the setup exceptions
# lifted, and the figures that change are written apart.
unset_path_exceptions -setup -from $data_inputs
foreach clock [all_clocks] {
  foreach figure [port_checks $data_inputs $clock {setup max}] {
    set key [lrange $figure 0 3]
    if {![dict exists $constrained $key] || abs([dict get $constrained $key] - [lindex $figure 4]) > 0.001} {
      puts $report [format "lifted\t%s\t%s\t%s\t%s\t%.3f\t%s" {*}$figure]
    }
  }
}

# register to port, from the clock's edge at its pin
# The view leaves the derate off these arcs, where the reader's own derate applies, so they are
# measured without it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach {check delay} {late max early min} {
        set arrival ""
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -unconstrained] {
          set time [get_property $end arrival]
          if {$arrival eq "" || ($delay eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
            set start [get_full_name [get_property $end startpoint]]
          }
        }
        if {$arrival ne ""} {
          puts $report [format "arc\t%s\t%s\t%s\t%s\t%.3f\t%s" [get_full_name $port] $name $check $edge $arrival $start]
        }
      }
    }
  }
}
puts $report "end"
close $report

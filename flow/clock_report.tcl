source [file join [file dirname [info script]] flat_design.tcl]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set name $mode/[string tolower $corner]
puts "core_clk tree of $top from the block pin, mode $mode, corner $corner, parasitics $::env(MEASURE_PARASITICS_NOTE)"
if {$::env(MEASURE_CLOCKS) ne "propagated"} {
  report 0 clock_tree/$name "the layouts have no clock tree, so no arrival can be measured"
  finish
}
set clock [get_clocks core_clk]

# sinks: flop and SRAM clock pins; clock gates pass the clock on and are no sinks
set arrival {}
set srams {}
foreach pin [all_registers -clock_pins -rise_clock $clock] {
  set cell [get_property $pin instance]
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    report 0 arrival/[get_full_name $pin] "no arrival"
    continue
  }
  set value [expr {($early + $late) / 2.0}]
  dict set arrival [get_full_name $pin] $value
  if {[get_property $cell ref_name] eq $macro_master} {
    lappend srams $cell
  }
}
if {[dict size $arrival] == 0} {
  report 0 clock_tree/$name "no register of core_clk found"
  finish
}

# insertion and skew over both levels
set values [dict values $arrival]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set first [lindex [lsort -real -stride 2 -index 1 $arrival] 0]
set last [lindex [lsort -real -decreasing -stride 2 -index 1 $arrival] 0]
puts "[dict size $arrival] sinks, [llength $srams] of them SRAMs; arrival midway between early and late, as port budgets count it"
puts "\nlevel          sinks     min    mean     max  (ps)"
set levels {}
dict for {pin value} $arrival {
  dict lappend levels [level_of $pin] $value
}
foreach level [lsort [dict keys $levels]] {
  set list [dict get $levels $level]
  puts [format "%-14s %6d %7.1f %7.1f %7.1f" $level [llength $list] \
    [tcl::mathfunc::min {*}$list] [mean $list] [tcl::mathfunc::max {*}$list]]
}
puts ""
report [expr {$high <= $limit(insertion)}] insertion/$name \
  [format "largest %.1f ps at %s against %.1f ps" $high $last $limit(insertion)]
set flops {}
dict for {pin value} $arrival {
  if {[get_property [get_property [get_pins $pin] instance] ref_name] ne $macro_master} {
    lappend flops $value
  }
}
puts [format "flops alone: %.1f to %.1f ps, skew %.1f ps" [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
  [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
report [expr {$high - $low <= $limit(skew)}] skew/$name \
  [format "%.1f ps (%.1f at %s to %.1f) against %.1f ps" [expr {$high - $low}] $low $first $high $limit(skew)]

# port registers of every partition, on both sides of each port, against their own level's mean
set flop_mean {}
dict for {pin value} $arrival {
  if {[get_property [get_property [get_pins $pin] instance] ref_name] ne $macro_master} {
    dict lappend flop_mean [level_of $pin] $value
  }
}
dict for {level list} $flop_mean {
  dict set flop_mean $level [mean $list]
}
proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $candidate is_register_clock]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}
puts "\nport registers of core_clk, offset from the mean of their level (ps)"
puts "ports of      registers in   count    mean   worst  at"
foreach partition $partitions {
  set found {}
  foreach pin [get_pins $partition/*] {
    set port [get_property $pin name]
    if {[get_property $pin is_clock] || [string match scan_* $port] || [string match test_* $port]} {
      continue
    }
    # data pins that the port reaches, and the clock pins of the flops that drive it
    set registers {}
    foreach end [get_fanout -from $pin -endpoints_only] {
      if {![get_property $end is_port] && ![get_property $end is_register_clock]} {
        lappend registers [clock_pin_of $end]
      }
    }
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {![get_property $start is_port] && [get_property $start is_register_clock]} {
        lappend registers [get_full_name $start]
      }
    }
    foreach clock_pin $registers {
      if {[dict exists $arrival $clock_pin]} {
        dict set found $clock_pin 1
      }
    }
  }
  set sides {}
  foreach pin [dict keys $found] {
    dict lappend sides [level_of $pin] $pin
  }
  if {[dict size $sides] == 0} {
    report 0 port_registers/$partition/$name "no port register of core_clk found"
    continue
  }
  dict for {level pins} $sides {
    set centre [dict get $flop_mean $level]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set offset [expr {[dict get $arrival $pin] - $centre}]
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    puts [format "%-13s %-14s %5d %7.1f %7.1f  %s" $partition $level [llength $pins] $centre $worst $worst_pin]
    report [expr {abs($worst) <= $limit(port_offset)}] port_registers/$partition/$level/$name \
      [format "%d registers, worst %+.1f ps from the mean %.1f ps at %s, against %.1f ps" \
        [llength $pins] $worst $centre $worst_pin $limit(port_offset)]
  }
}

# each SRAM clock pin against the mean of the flops that drive its inputs
# Only the slow corner is held to the planned lead, because the taps are set there.
puts "\nSRAM clock lead over the flops that drive its inputs (ps)"
puts "SRAM                                                    clock  flops   mean  least   most"
set misses 0
set worst_sram ""
foreach sram $srams {
  set clock_pin [get_full_name [get_pins -of_objects $sram -filter "is_register_clock==true"]]
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set leads {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock] && [dict exists $arrival [get_full_name $start]]} {
      lappend leads [expr {[dict get $arrival [get_full_name $start]] - [dict get $arrival $clock_pin]}]
    }
  }
  if {$leads eq ""} {
    report 0 sram_lead/[get_full_name $sram]/$name "no driving flop found"
    continue
  }
  set lead [mean $leads]
  puts [format "%-55s %6.1f %6d %6.1f %6.1f %6.1f" [get_full_name $sram] [dict get $arrival $clock_pin] [llength $leads] \
    $lead [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  if {$lead < $limit(sram_lead_min) || $lead > $limit(sram_lead_max)} {
    incr misses
    if {$worst_sram eq ""} {
      set worst_sram [format "%s leads by %.1f" [get_full_name $sram] $lead]
    }
  }
}
set text [format "%d of %d SRAMs outside a lead of %.0f to %.0f ps%s" $misses [llength $srams] \
  $limit(sram_lead_min) $limit(sram_lead_max) [expr {$worst_sram eq "" ? "" : ", first $worst_sram"}]]
if {$corner eq "SS"} {
  report [expr {$misses == 0 && [llength $srams] > 0}] sram_lead/$name $text
} else {
  puts "NOTE sram_lead/$name: $text, not judged at this corner"
}
finish

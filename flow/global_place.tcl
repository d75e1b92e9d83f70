source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan
read_timing

# first placement, for the flop locations
global_placement -density $place_density

# scan ports that nothing uses yet, port buffers included
proc open_input {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    return $net
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    return [open_input [[$inst findITerm Y] getNet]]
  }
  return ""
}
proc tied_load {load net} {
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return $load
  }
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return $load
  }
  if {[string match BUF* $master]} {
    return [tied_load [$inst findITerm A] [[$inst findITerm A] getNet]]
  }
  return ""
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in(\[\d+\])?$} [$bterm getName] -> index]} {
    continue
  }
  set in_net [$bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $in_net
  }
  set first [open_input $in_net]
  set scan_out_term [$block findBTerm scan_out$index]
  set last [tied_load $scan_out_term [$scan_out_term getNet]]
  if {$first eq "" || $last eq ""} {
    continue
  }
  lappend ports [list [string trim $index {[]}] $first $last [$bterm getName] [$scan_out_term getName]]
}

# each port's clock is that of its input delay in the SDC
set written $out/scan_ports.sdc
write_sdc $written
set source [open $written]
set port_clock {}
foreach line [split [read $source] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
    dict set port_clock $port $clock
  }
}
close $source
set ports_by_clock {}
foreach port [lsort -integer -index 0 $ports] {
  set name [lindex $port 3]
  if {![dict exists $port_clock $name]} {
    error "scan: $name has no input delay, so its clock is unknown"
  }
  dict lappend ports_by_clock [dict get $port_clock $name] $port
}

# scan flops by clock
set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domains $inst]} {
      error "scan: [$inst getName] is clocked by both [dict get $domains $inst] and [get_name $clock]"
    }
    dict set domains $inst [get_name $clock]
  }
}
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domains $inst]} {
    error "scan: [$inst getName] has no clock"
  }
  dict lappend flops_by_clock [dict get $domains $inst] $inst
}

# chains for each clock, as many as it has ports
set chains_by_clock {}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $ports_by_clock $clock]} {
    error "scan: [llength $flops] flops on $clock and no scan port for it"
  }
  set count [llength [dict get $ports_by_clock $clock]]
  dict set chains_by_clock $clock $count
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $scan_chain_max} {
    puts "scan: $clock needs [expr {([llength $flops] + $scan_chain_max - 1) / $scan_chain_max}] chains and has $count, so its chains reach $length flops"
  }
}

# a synchronizer's second stage follows its first, so that the first stage drives nothing else
set follower {}
lassign $sync_stages first_stage second_stage
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regsub $first_stage [$inst getName] $second_stage partner]} {
    set second [$block findInst $partner]
    if {$second eq "NULL"} {
      error "scan: no second stage $partner after [$inst getName]"
    }
    dict set follower $inst $second
  }
}
set second_stages [dict values $follower]

# each chain takes a strip of its clock's flops in x, down its west half and up its east half,
# so it starts and ends near the scan ports on the north edge
set chains {}
dict for {clock count} $chains_by_clock {
  set flops {}
  foreach inst [dict get $flops_by_clock $clock] {
    if {$inst ni $second_stages} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set size [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $flops [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $down $up] {
      set inst [lindex $flop 2]
      lappend order $inst
      if {[dict exists $follower $inst]} {
        lappend order [dict get $follower $inst]
      }
    }
    lappend chains [list $clock $order]
  }
}

# the chain may pass nets that are kept from repair
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# stitch: scan_in, SI of each flop from QN of the one before, scan_out
# Strips and ports of a clock both run from west to east, so they are paired in order.
set next {}
foreach chain $chains {
  lassign $chain clock order
  dict incr next $clock
  set port [lindex [dict get $ports_by_clock $clock] [dict get $next $clock]-1]
  lassign $port index previous last scan_in scan_out
  foreach inst $order {
    join_net [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  set tied [$last getNet]
  $last disconnect
  join_net $last $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $scan_in to $scan_out, $clock, [llength $order] flops"
}

# placement with the chains in, timing driven
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

save_stage 7_global

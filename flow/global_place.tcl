source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan
read_timing

# placement, timing driven, and legal places for the flops that the chains are stitched by
# Flops that float over a macro in global placement are moved to a channel by legalizing, so the
# chains are stitched on legal places, and nothing is placed again after stitching.
global_placement -timing_driven -routability_driven -density $place_density
detailed_placement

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
proc pin_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
  lappend ports [list [string trim $index {[]}] $first $last [$bterm getName] [$scan_out_term getName] \
    [pin_point $bterm] [pin_point $scan_out_term]]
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

# chain ends
# Each chain's last flop is the free flop of its clock nearest its scan_out pin, and its first
# the one nearest its scan_in pin, so that the port paths stay short in every mode. The closest
# pairs of all pins are taken first, and synchronizer stages never end a chain.
proc pick_nearest {flops ports point} {
  set depth [llength $ports]
  set pairs {}
  foreach port $ports {
    lassign [lindex $port $point] port_x port_y
    set distances {}
    foreach flop $flops {
      lassign $flop x y
      lappend distances [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $flop]
    }
    foreach pair [lrange [lsort -integer -index 0 $distances] 0 $depth] {
      lappend pairs [list [lindex $pair 0] [lindex $port 0] [lindex $pair 1]]
    }
  }
  set picked {}
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index flop
    if {![dict exists $picked $index] && ![dict exists $taken [lindex $flop 2]]} {
      dict set picked $index $flop
      dict set taken [lindex $flop 2] 1
    }
  }
  return $picked
}

proc without {flops picked} {
  set taken {}
  foreach flop [dict values $picked] {
    dict set taken [lindex $flop 2] 1
  }
  set left {}
  foreach flop $flops {
    if {![dict exists $taken [lindex $flop 2]]} {
      lappend left $flop
    }
  }
  return $left
}

# middles: a strip of the clock's other flops in x, down its west half and up its east half
set dbu [$block getDbUnitsPerMicron]
set chains {}
dict for {clock count} $chains_by_clock {
  set clock_ports [dict get $ports_by_clock $clock]
  set free {}
  set stages {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    if {[dict exists $follower $inst]} {
      lappend stages [list $x $y $inst]
    } elseif {$inst ni $second_stages} {
      lappend free [list $x $y $inst]
    }
  }
  # a chain ends on a flop whose output is free for a port buffer, never on one kept for an SRAM input
  set open_ends {}
  foreach flop $free {
    set output [[[lindex $flop 2] findITerm QN] getNet]
    if {$output eq "NULL" || ![$output isDoNotTouch]} {
      lappend open_ends $flop
    }
  }
  set last_flops [pick_nearest $open_ends $clock_ports 6]
  set free [without $free $last_flops]
  set first_flops [pick_nearest $free $clock_ports 5]
  set flops [lsort -integer -index 0 [concat [without $free $first_flops] $stages]]
  set size [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set port [lindex $clock_ports $index]
    set strip [lrange $flops [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set first [dict get $first_flops [lindex $port 0]]
    set last [dict get $last_flops [lindex $port 0]]
    set order {}
    foreach flop [concat [list $first] $down $up [list $last]] {
      set inst [lindex $flop 2]
      lappend order $inst
      if {[dict exists $follower $inst]} {
        lappend order [dict get $follower $inst]
      }
    }
    set gaps {}
    foreach {flop point} [list $first 5 $last 6] {
      lassign [lindex $port $point] port_x port_y
      lappend gaps [expr {(abs([lindex $flop 0] - $port_x) + abs([lindex $flop 1] - $port_y)) / double($dbu)}]
    }
    lappend chains [list $clock $port $order $gaps]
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
# Where the level names a gate, scan_out is the AND of the last QN and scan_en, which keeps the
# RTL's tied 0 outside shift.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tap_buffer BUFx2_ASAP7_75t_R
set scan_taps 0
foreach chain $chains {
  lassign $chain clock port order gaps
  lassign $port index previous last scan_in scan_out
  foreach inst $order {
    # a kept SRAM input net reaches the next flop through a buffer of its own, since hold
    # repair may not touch the kept net itself
    if {[$previous isDoNotTouch]} {
      set tap [odb::dbInst_create $block [$db findMaster $scan_tap_buffer] scan_tap_[incr scan_taps]]
      $tap setLocation {*}[$inst getLocation]
      $tap setPlacementStatus PLACED
      join_net [$tap findITerm A] $previous
      set previous [odb::dbNet_create $block scan_tap_net_$scan_taps]
      [$tap findITerm Y] connect $previous
    }
    join_net [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  if {$scan_out_gate ne ""} {
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$index]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    join_net [$gate findITerm A] $previous
    [$gate findITerm B] connect $scan_enable
    set previous [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm Y] connect $previous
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
  puts [format "scan: chain %s to %s, %s, %d flops, first %.1f um from its input pin, last %.1f um from its output pin" \
    $scan_in $scan_out $clock [llength $order] {*}$gaps]
}

puts "scan: $scan_taps kept nets reach the next flop through a buffer"

save_stage 7_global

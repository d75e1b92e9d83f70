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
set ports [lsort -integer -index 0 $ports]
set chain_count [llength $ports]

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

# chains for each clock, shared out so that the longest is as short as the ports allow
set chains_by_clock {}
set total 0
dict for {clock flops} $flops_by_clock {
  if {$clock ni $scan_clock_order} {
    error "scan: $clock has no place in the chain order"
  }
  dict set chains_by_clock $clock 1
  incr total
}
if {$total > $chain_count} {
  error "scan: $total clocks and $chain_count scan ports free"
}
while {$total < $chain_count} {
  set longest {}
  set length 0
  dict for {clock count} $chains_by_clock {
    set per_chain [expr {double([llength [dict get $flops_by_clock $clock]]) / $count}]
    if {$per_chain > $length} {
      set length $per_chain
      set longest $clock
    }
  }
  dict incr chains_by_clock $longest
  incr total
}
dict for {clock count} $chains_by_clock {
  set length [expr {([llength [dict get $flops_by_clock $clock]] + $count - 1) / $count}]
  if {$length > $scan_chain_max} {
    puts "scan: $clock needs [expr {([llength [dict get $flops_by_clock $clock]] + $scan_chain_max - 1) / $scan_chain_max}] chains and has $count, so its chains reach $length flops"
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
    set sum 0
    foreach flop [concat $down $up] {
      set inst [lindex $flop 2]
      lappend order $inst
      if {[dict exists $follower $inst]} {
        lappend order [dict get $follower $inst]
      }
      incr sum [lindex $flop 0]
    }
    lappend chains [list [lsearch $scan_clock_order $clock] [expr {$sum / max(1, [llength $strip])}] $clock $order]
  }
}

# the first ports take the chains of the first clock, the others follow from west to east
set chains [lsort -integer -index 0 [lsort -integer -index 1 $chains]]

# the chain may pass nets that are kept from repair
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# stitch: scan_in, SI of each flop from QN of the one before, scan_out
foreach chain $chains port $ports {
  lassign $chain rank centre clock order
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

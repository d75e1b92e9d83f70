source [file join [file dirname [info script]] common.tcl]

open_stage 5_taps

# DFFHQN to SDFH of the same size and threshold; D, CLK and QN keep their nets
# ASAP7 has no scan_replace, so the swap is made in the database, and SI stays open until stitching.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  set listed 0
  foreach pattern $non_scan_flops {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {$listed} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    error "scan: $master of $name has no scan twin"
  }
  set nets {}
  set held {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    dict set nets $pin $net
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setDoNotTouch $dont_touch
  foreach net $held {
    $net setDoNotTouch 1
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] kept as they are: [lrange $kept 0 9]"

save_stage 6_scan

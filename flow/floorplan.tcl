source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $top

set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# keep the macro inputs free of repair
# Nets from the driving flops to each SRAM input are marked dont_touch, because the SRAM hold
# is met by clock arrival and a buffer there breaks it. The BIST select copies drive 16 SRAM
# inputs each and are kept too. Only wider nets, which no SRAM input is on, are left to repair.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
proc keep_cone {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth > 4} {
    return
  }
  if {[llength [$net getITerms]] > 17} {
    incr ::wide
    return
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr ::kept
  }
  set inst [$driver getInst]
  if {[dict exists $::registers $inst]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      keep_cone [$iterm getNet] [expr {$depth + 1}]
    }
  }
}
set block [ord::get_db_block]
set kept 0
set wide 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      keep_cone [$iterm getNet] 0
    }
  }
}
puts "floorplan: $kept nets into the SRAMs kept from repair, $wide wide ones left to it"

save_stage 1_floorplan

source $::env(FLOW_DIR)/scripts/common.tcl
load_corners $build/routed.odb
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the routed wires, extracted as sign-off extracts them
source $::env(FLOW_DIR)/scripts/extract.tcl
extract_like_signoff $build/eco_parasitics/before
status "eco: routed [report_stage eco_before]"

# connections and places before the edits
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# repairs
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns $::env(GRT_REPAIR_TNS) -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
detailed_placement
global_route -end_incremental

# nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $place} {
      dict set touched $name 1
      break
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
status "eco: [dict size $touched] nets rerouted"

set markers [route_detailed eco]
check_supplies
status "eco: $markers router markers"

extract_like_signoff $build/eco_parasitics/after
status "eco: repaired [report_stage eco_after]"
status "cells: [report_cell_kinds eco]"

write_db $build/eco.odb
write_def $build/eco.def
status "eco written"

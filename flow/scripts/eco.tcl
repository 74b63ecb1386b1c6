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
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# repairs
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns $::env(GRT_REPAIR_TNS) -skip_buffering -skip_buffer_removal

# Useful skew for what sizing leaves: a register or clock gate that still misses setup
# gets buffers ahead of its clock pin, where the paths that it launches have the slack
# to give. Hold is repaired afterwards.
set master [[ord::get_db] findMaster sg13g2_buf_4]
set step 0.12
set skewed 0
set skew_index 0

# the flops below a clock gate, through the buffers of its subtree
proc gated_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[$load findITerm CLK] ne "NULL"} {
        lappend flops $load
      }
    }
  }
  return $flops
}

# path ends are gathered first, because the next search frees them
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  if {![[$path pin] is_top_level_port]} {
    lappend failing [list [sta::sta_to_db_inst [[$path pin] instance]] [sta::time_sta_ui [$path slack]]]
  }
}
foreach entry $failing {
  lassign $entry inst slack
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    set launchers [gated_flops $inst]
  } else {
    set launchers [list $inst]
  }
  set pins {}
  foreach launcher $launchers {
    lappend pins {*}[get_pins [$launcher getName]/CLK]
  }
  set launched [find_timing_paths -path_delay max -from $pins -group_path_count 1]
  set spare [expr {[llength $launched] ? [sta::time_sta_ui [[lindex $launched 0] slack]] - 0.1 : 1.0}]
  set count [expr {int(ceil((0.03 - $slack) / $step))}]
  if {$count * $step > $spare} {
    set count [expr {int($spare / $step)}]
  }
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set net [$clock getNet]
    set cell [odb::dbInst_create $block $master clkbuf_skew_$skew_index]
    set branch [odb::dbNet_create $block clk_skew_$skew_index]
    $branch setSigType CLOCK
    [$cell findITerm A] connect $net
    $clock disconnect
    $clock connect $branch
    [$cell findITerm X] connect $branch
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    incr skew_index
  }
  if {$count > 0} {
    incr skewed
  }
}
status "eco: $skewed registers and gates clocked later through $skew_index buffers"

# Shift hold at the ports: the chain inputs and the front-end capture flops take their
# data at the pin while clk_core reaches them about 4 ns later (3.2 ns short on route 4).
# Shift is not timed in this session, so each gets a line of delay cells, 4.2 ns at the
# slow corner and 1.9 ns at the fast one, against 16 ns of input budget in shift and
# 17.7 ns of setup slack from fe_data in func.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delayed {}
foreach net [$block getNets] {
  if {[string match scan_in_core_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend delayed $iterm
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_fifo.captured* [$inst getName]]} {
    lappend delayed [$inst findITerm D]
  }
}
set delay_index 0
foreach iterm $delayed {
  set inst [$iterm getInst]
  for {set stage 0} {$stage < 7} {incr stage} {
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $delay_master shift_hold_$delay_index]
    set branch [odb::dbNet_create $block shift_hold_net_$delay_index]
    [$cell findITerm A] connect $net
    $iterm disconnect
    $iterm connect $branch
    [$cell findITerm X] connect $branch
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    incr delay_index
  }
}
status "eco: [llength $delayed] shift-hold endpoints delayed through $delay_index cells"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
detailed_placement
global_route -end_incremental

# nets whose pins changed, moved or were resized lose their wires and are routed again,
# because a wire kept on a resized cell ends off its new pins (DRT-1010)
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
    set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $place} {
      dict set touched $name 1
      break
    }
  }
}
# The router's jogs to the off-grid pins of the SRAMs and pad cells are not orthogonal,
# and detailed_route stops on them when it reads them back (DRT-1010), so the nets of
# those pins are routed again too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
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

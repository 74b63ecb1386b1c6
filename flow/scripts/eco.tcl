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
set outer_band [close_outer_band $block]
global_route -start_incremental

# Antenna diodes count as loads in repair_design but not at sign-off, so on route 4 it took
# 75 nets that are over the fanout limit of 8 only by their diodes, the reset tree among
# them, and rebuffered them with weak buffers (2.6 ns of slew, -2.17 ns of recovery).
# Those nets are left as they are.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
        incr diodes
      }
    }
  }
  if {$diodes && $loads > 8 && $loads - $diodes <= 8} {
    lappend diode_nets [get_nets [$net getName]]
  }
}
set_dont_touch $diode_nets
repair_design
unset_dont_touch $diode_nets
repair_timing -setup -repair_tns $::env(GRT_REPAIR_TNS) -skip_buffering -skip_buffer_removal

lassign [skew_failing_endpoints $block clkbuf_eco_skew] skewed skew_buffers
status "eco: $skewed registers and gates clocked later through $skew_buffers buffers"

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

# nets whose pins changed, moved or were resized, for the record
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr touched
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $place} {
      incr touched
      break
    }
  }
}

# Every signal and clock net is routed again from the new guides. Keeping the wires of
# the untouched nets failed twice on route 4: DRT-1010 on the router's own jogs to the
# SRAM and pad pins, then 1.6 million markers after the first pass.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
status "eco: $touched nets changed, every net routed again"
foreach obstruction $outer_band {
  odb::dbObstruction_destroy $obstruction
}

set markers [route_detailed eco]
check_supplies
status "eco: $markers router markers"

extract_like_signoff $build/eco_parasitics/after
status "eco: repaired [report_stage eco_after]"
status "cells: [report_cell_kinds eco]"

write_db $build/eco.odb
write_def $build/eco.def
status "eco written"

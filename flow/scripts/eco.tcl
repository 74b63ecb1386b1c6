source $::env(FLOW_DIR)/scripts/common.tcl
# ECO_INPUT is the database repaired and ECO_NAME the round's name: eco on the routed
# database, then eco2 on eco's output and eco3 on eco2's, each with its input's own
# extracted parasitics; the Makefile gives the last round a wider setup margin
set eco_input $::env(ECO_INPUT)
set eco $::env(ECO_NAME)
load_corners $build/$eco_input.odb
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the routed wires, extracted as sign-off extracts them, in a session of
# its own (extract_db.tcl) so that the wires stay as the router wrote them
source $::env(FLOW_DIR)/scripts/extract.tcl
read_spef -corner slow $build/${eco}_parasitics/before/slow.spef
read_spef -corner fast $build/${eco}_parasitics/before/fast.spef
status "$eco: routed [report_stage ${eco}_before]"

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

# nets whose pins changed, or whose cells moved or were resized, since the snapshot
proc cell_place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc changed_nets {block pins_before places_before} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne [cell_place $inst]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# repairs
remove_fillers
set outer_band [close_outer_band $block]

# The repairs' new nets get placement estimates from the flow's layer RC, and every other
# net keeps its extracted parasitics: the estimate is made for all nets first and the
# extraction is read over it. Without the estimate, the repairs saw each new net as its
# pins alone (EST-0027) and, on route 6, sized an sg13g2_buf_1 for a write-data net that
# routed at 0.673 pF and 4.24 ns of slew.
estimate_parasitics -placement
read_spef -corner slow $build/${eco}_parasitics/before/slow.spef
read_spef -corner fast $build/${eco}_parasitics/before/fast.spef
status "$eco: new nets estimated, extraction kept [report_stage ${eco}_estimated]"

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

# The timing repairs judge each net that they change on its global route, and every net
# that no repair has changed keeps its extracted parasitics. On placement estimates, the
# trial of these rounds on route 8's routed database judged its second and third rounds at
# +0.105 and +0.191 ns and routed them at -0.033 and -0.002 ns on the FIFO count's path
# (runs/eco8.rst): on that database, the 300 nets of most wire capacitance were estimated at
# 0.82 of their extracted capacitance (median; 0.55 at the tenth percentile) on placement
# and at 0.94 (0.85) on global routes, and the FIFO path's u_fifo.rotation_phase[0] at
# 0.104 and 0.169 pF against 0.204 extracted (runs/eco9.rst). repair_design keeps the
# placement source: on global routes it stopped with RSZ-0074 on a net whose global route
# missed a pin.
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
set changed_names {}
set new_nets 0
foreach net [changed_nets $block $pins_before $places_before] {
  if {[dict exists $pins_before [$net getName]]} {
    lappend changed_names [$net getName]
  } else {
    incr new_nets
  }
}
foreach corner {slow fast} {
  set kept [filter_spef $build/${eco}_parasitics/before/$corner.spef \
    $build/${eco}_parasitics/kept_$corner.spef $changed_names]
  read_spef -corner $corner $build/${eco}_parasitics/kept_$corner.spef
}
status "$eco: [llength $changed_names] nets changed and $new_nets made by repair_design on global-route estimates, $kept kept extracted [report_stage ${eco}_groute]"
global_route -start_incremental
# Every violating endpoint is worked on, with a margin: routing every net again moved the
# worst endpoints of route 7 by up to 0.08 ns either way (ECO 7: -0.075 ns before routing,
# -0.057 after; ECO 7b: a path at -0.04 ns ended at -0.12), and ECO 7c's three worst
# endpoints lost 0.17 to 0.26 ns to it (adder_left[27] of engine 0: +0.158 ns before
# routing, -0.008 ns after, its wires 10 to 25% more capacitive, at the same total length).
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN_NS) -skip_buffering -skip_buffer_removal

# Hold delay cells of the earlier stages on paths near the limit are shortened as far as
# hold allows: on ECO 7c's database, five on paths to adder_left[27] and its neighbours in
# engine 0 took the worst endpoint from -0.008 ns to +0.02 ns. The reach is
# ECO_EASE_MARGIN_NS of setup slack, and a shortened cell keeps ECO_EASE_HOLD_NS of hold
# slack through it.
source $::env(FLOW_DIR)/scripts/hold_delays.tcl
lassign [remove_trunk_hold_chains $block $::env(ECO_EASE_MARGIN_NS)] trunk_chains trunk_cells
status "$eco: $trunk_chains hold delay chains on register trunks taken out ([llength $trunk_cells] cells)"
lassign [ease_hold_delays $::env(ECO_EASE_MARGIN_NS) $::env(ECO_EASE_HOLD_NS)] eased kept
status "$eco: $eased hold delay cells on setup-critical paths shortened, $kept kept for hold"

# A leaf buffer that the tree stage gave the sinks of an inner tree net stood beside the
# driver until route 7, with the long wire on its own output (168 ps of slew at one flop
# 430 um away, against 150 at the typical corner). Each that stands over 50 um from its
# sinks' mean place goes there, so that the tree's own buffer drives the long wire.
set moved_sink_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_sink_* [$inst getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign [$inst getLocation] here_x here_y
  if {abs($x - $here_x) + abs($y - $here_y) > 50 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr moved_sink_buffers
  }
}
status "$eco: $moved_sink_buffers leaf buffers moved to their sinks"

# The endpoints that the sizing leaves under 0.05 ns are clocked later where their own
# launches allow it (ECO 7c's sizing left stage4[51] of engine 1 at +0.024 ns before
# routing; in ECO 7e this step took it to +0.134 ns).
lassign [skew_failing_endpoints $block clkbuf_eco_skew 0.05] skewed skew_buffers
status "$eco: $skewed registers and gates clocked later through $skew_buffers buffers"

source $::env(FLOW_DIR)/scripts/write_data.tcl
set over_slew [sram_data_pins_over_slew]
lassign [buffer_shared_sram_inputs $block sg13g2_buf_2 write_data_buffer 150 $over_slew] buffered shared
status "$eco: $buffered SRAM data pins on $shared shared or long nets buffered at the pin ([llength $over_slew] over their slew limit)"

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
# a later ECO round finds the lines in place and adds none
if {[$block findInst shift_hold_0] ne "NULL"} {
  set delayed {}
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
status "$eco: [llength $delayed] shift-hold endpoints delayed through $delay_index cells"

# The hold repair first keeps a setup margin beside each delay cell it places, so that the
# trunk chains taken out above come back nearer the loads that need them; what it leaves
# is repaired without the margin.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(ECO_EASE_MARGIN_NS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
lassign [rehome_pin_diodes] moved added orphans
status "$eco: pin diodes after the repairs: $moved put back on their pins' nets, $added added, $orphans without their pin"

# Only new, resized and moved cells are legalized: every other cell is locked around the
# placer, so that its nets keep their wires. If the placer cannot legalize them so, it runs
# again with every cell free.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placer_error [catch {detailed_placement} placer_message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$placer_error} {
  status "$eco: legalizing with the unchanged cells locked failed ($placer_message); every cell free"
  detailed_placement
}
global_route -end_incremental
destroy_cells $trunk_cells

set touched [changed_nets $block $pins_before $places_before]

# ECO_REROUTE "changed" routes the changed nets alone and keeps every other net's wires;
# "all" routes every signal and clock net again from the new guides. Routing every net
# again took up to about 0.1 ns from endpoints that a round had left at its margin (route
# 8's second round: +0.095 ns before the reroute, -0.001 ns after). Keeping the wires of
# the untouched nets stopped on route 4's and route 7's databases with DRT-1010 at SRAM
# pin jogs, so on a router error the round routes every net again.
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set all_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    lappend all_nets $net
  }
}
foreach obstruction $outer_band {
  odb::dbObstruction_destroy $obstruction
}
if {$::env(ECO_REROUTE) eq "changed"} {
  destroy_wires $touched
  status "$eco: [llength $touched] nets changed and routed again, every other net keeps its wires"
  if {[catch {route_detailed $eco} markers]} {
    status "$eco: routing the changed nets stopped ($markers); every net routed again"
    destroy_wires $all_nets
    set markers [route_detailed $eco]
  }
} elseif {$::env(ECO_REROUTE) eq "all"} {
  destroy_wires $all_nets
  status "$eco: [llength $touched] nets changed, every net routed again"
  set markers [route_detailed $eco]
} else {
  error "ECO_REROUTE is $::env(ECO_REROUTE), not changed or all"
}
check_supplies
status "$eco: $markers router markers"
# the antenna loop stops after three passes; the check after the last one is counted here
# (route 8's first round left two nets over the ratio with no line to say so)
status "$eco: [check_antennas] antenna violations after routing"
status "$eco: pin diodes: [check_pin_diodes]"

# The database is written before the extraction, which drops the router's patches: ECO 7b,
# written after it, read 18,575 Min_Area markers on Metal2 to Metal4 at sign-off.
write_db $build/$eco.odb
write_def $build/$eco.def
status "$eco written"

extract_like_signoff $build/${eco}_parasitics/after
status "$eco: repaired [report_stage ${eco}_after]"
status "cells: [report_cell_kinds $eco]"

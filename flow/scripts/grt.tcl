source $::env(FLOW_DIR)/scripts/common.tcl
load_corners $build/diodes.odb
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access on the cells' grid, so it gives up the most capacity.
# Metal5 also holds the grid straps over the SRAMs, which the router sees as obstructions.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The free band between the pad ring and the die edge would serve the router as a
# detour around the SRAM walls, crossing the pads to reach it. It is closed for global
# routing and opened again afterwards, so that the database keeps no such obstruction.
set block [ord::get_db_block]
set outer_band [close_outer_band $block]

# A few overflows are left to the detailed router, and the status line counts them.
file delete $build/reports/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
set overflow_regions 0
if {[file exists $build/reports/congestion.rpt]} {
  set handle [open $build/reports/congestion.rpt]
  set overflow_regions [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
status "global route: $overflow_regions congested regions left"
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $build/congestion.png
estimate_parasitics -global_routing
status "global route: [report_stage grt_before_repair]"

# repairs against global-route parasitics
# The slew limit is tighter than the placement's, because nets left at 0.9 ns there
# cost over a nanosecond on the clock gates' enable paths after the tree.
global_route -start_incremental
set_max_transition 0.75 [current_design]
repair_design
# Removing a buffer inside incremental global routing crashed in GlobalRouter::removeNet,
# so this repair neither removes buffers nor adds the rebuffer chains that would need it.
if {$::env(GRT_REPAIR_SETUP)} {
  repair_timing -setup -repair_tns $::env(GRT_REPAIR_TNS) -skip_buffering -skip_buffer_removal
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
lassign [rehome_pin_diodes] moved added orphans
status "pin diodes after the repairs: $moved put back on their pins' nets, $added added, $orphans without their pin"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
status "global route repaired: [report_stage grt_func]"

# antennas
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
check_antennas -report_file $build/reports/grt_antennas.rpt
status "pin diodes: [check_pin_diodes]"

# fill before detailed routing, so the router sees the finished rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

foreach obstruction $outer_band {
  odb::dbObstruction_destroy $obstruction
}

write_guides $build/route.guide
status "cells: [report_cell_kinds grt]"
status "hold buffers: [report_hold_buffers grt]"
write_db $build/grt.odb
status "global route written"

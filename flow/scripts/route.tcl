source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $build/grt.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set markers [route_detailed route]
check_supplies
status "pin diodes: [check_pin_diodes]"

# the dose monitor's keep-out, which the GDS fill leaves free of metal
set keepout_layer [[ord::get_db_tech] findLayer Metal1]
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $keepout_layer} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set handle [open $build/keepout.txt w]
    puts $handle [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
    close $handle
  }
}

status "cells: [report_cell_kinds route]"
write_db $build/routed.odb
write_def $build/routed.def
status "detailed route written: $markers router markers"

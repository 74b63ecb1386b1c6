# Wire capacitance of one routed database's nets on three sources: the flow's extraction
# (its SPEF), the placement estimate and the global-route estimate. Run with the flow's
# environment (an extra make rule calling $(OPENROAD) -threads 3 on this script, OUT_DIR
# holding the database as eco2.odb, the SRAM views and the extraction as
# eco3_parasitics/before); writes $OUT_DIR/netcaps.txt. The figures in eco9.rst came from it.
source $::env(FLOW_DIR)/scripts/common.tcl
load_corners $build/eco2.odb
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc wirecap {net} {
  sta::redirect_string_begin
  report_net -digits 4 $net
  set t [sta::redirect_string_end]
  if {[regexp {Wire capacitance: ([0-9.]+(?:e[-+][0-9]+)?)} $t -> c]} { return $c }
  return NA
}
read_spef -corner slow $build/eco3_parasitics/before/slow.spef
read_spef -corner fast $build/eco3_parasitics/before/fast.spef
# nets: the worst path's nets, and the 300 signal nets of most extracted wire capacitance
set path_nets {}
foreach pin {u_fifo.rotation_phase[0]$_DFF_PN0_/Q u_fifo.rotation_phase[1]$_DFF_PN0_/Q gain5209/X gain5207/X wall_buffer_236/X wall_buffer_238/X _95948_/Y wire10163/X wire10162/X wire10161/X wall_buffer_2/X wire19242/X wire19241/X} {
  lappend path_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set caps {}
foreach net [get_nets *] {
  set n [get_full_name $net]
  set c [wirecap $n]
  if {$c ne "NA"} { lappend caps [list $n $c] }
}
set caps [lsort -real -decreasing -index 1 $caps]
set sample {}
foreach item [lrange $caps 0 299] { lappend sample [lindex $item 0] }
set all [concat $path_nets $sample]
set ext {}
foreach n $all { dict set ext $n [wirecap $n] }
estimate_parasitics -placement
set pl {}
foreach n $all { dict set pl $n [wirecap $n] }
global_route
estimate_parasitics -global_routing
set gr {}
foreach n $all { dict set gr $n [wirecap $n] }
set out [open $build/netcaps.txt w]
puts $out "net extracted placement global_route"
foreach n $all { puts $out "$n [dict get $ext $n] [dict get $pl $n] [dict get $gr $n]" }
close $out

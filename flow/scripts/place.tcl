source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $build/4_pdn.odb
read_mode_sdc func

# scan_en is left free in the flow, so that its tree gets buffered and shift paths repaired
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk_core [get_ports scan_en]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# wirelength-driven only, since timing is repaired once the chains are stitched
global_placement -density $::env(PLACE_DENSITY) -skip_io
status "global placement done"

source $::env(FLOW_DIR)/scripts/stitch.tcl
write_db $build/5_stitched.odb
status "scan chains stitched"

# one tie cell for each load, placed beside it
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$pin
}

# a tighter slew limit than the kit's own, so long wires get buffered before timing repair
set_max_transition 1.0 [current_design]
# gain buffering first for the wide selects, then the usual slew, load and wire repair,
# which the gain pass leaves out
# test_mode is constant in func, so its net is repaired with the case analysis lifted
unset_case_analysis [get_ports test_mode]
# Gain buffering groups loads by required time, not by place, so on the reset and
# scan-enable nets its leaf nets spanned the die. Nets of more than 300 loads are left
# to repair_design, which buffers along the placed Steiner tree.
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 300} {
    lappend wide_nets [get_nets [$net getName]]
  }
}
set_dont_touch $wide_nets
repair_design -buffer_gain 4.0
unset_dont_touch $wide_nets
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 0
detailed_placement
check_placement -verbose
status "repair_design, repair_timing and detailed placement done"

check_supplies
estimate_parasitics -placement
check_constraints func
report_design_area
report_worst_slack -max
report_tns

write_db $build/placed.odb
write_def $build/placed.def
status "placement written"

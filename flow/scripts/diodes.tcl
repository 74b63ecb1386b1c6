source $::env(FLOW_DIR)/scripts/common.tcl
load_corners $build/cts.odb
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
set_propagated_clock [all_clocks]

# Antenna diodes at the SRAMs and the pad cells
# check_antennas sees neither the metal nor the gates inside a hard block, and it counts a
# driver's diffusion whatever metal joins it. An SRAM input's own wire takes up to 41% of the
# technology LEF's ratio, so a route that joins the pin to its driver only through a higher
# metal can break the ratio on the GDS while check_antennas passes it. Each signal input of an
# SRAM or a pad cell therefore gets a diode just outside the block, in front of its pin, and
# each gate that such a block drives gets one beside it, so that a short wire on the low
# metals joins the diode to the pin whatever route the net takes (pin diodes, common.tcl).
estimate_parasitics -placement
status "pin diodes: before [report_stage diodes_before]"
lassign [rehome_pin_diodes] moved added orphans
global_connect
status "pin diodes: $added placed"
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
status "pin diodes legalized: [report_stage diodes]"
status "pin diodes: [check_pin_diodes]"
write_db $build/diodes.odb
status "pin diodes written"

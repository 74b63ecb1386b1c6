source $::env(FLOW_DIR)/scripts/common.tcl
load_corners $build/cts_func.odb
set_dont_use $::env(DONT_USE)

# Shift moves the front-end flops onto clk_core through the test clock mux, so their
# chain paths are timed only here. A session of its own, because OpenSTA can't replace
# an input delay that has a reference pin.
set ::clock_tree_built 1
read_mode_sdc shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
detailed_placement
estimate_parasitics -placement
status "shift hold repaired: [report_stage cts_shift]"

check_placement -verbose
check_supplies
status "cells: [report_cell_kinds cts]"
status "hold buffers: [report_hold_buffers cts]"
write_db $build/cts.odb
status "clock tree written"

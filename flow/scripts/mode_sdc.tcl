source $::env(FLOW_DIR)/scripts/common.tcl
set views $build/views
set mode $::env(MODE)

# one mode a session, since a second SDC adds to the first
read_db $build/final.odb
read_slow_libs
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/$::env(TOP)_$mode.sdc
status "views: $mode SDC written"

source $::env(FLOW_DIR)/scripts/common.tcl
set views $build/views
set top $::env(TOP)
set corner $::env(CORNER)

# One corner a session, because with several loaded the fast view takes the slow
# clock-to-output.
read_db $build/final.odb
switch $corner {
  slow {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(IO_LIB_SLOW)
    read_liberty $build/sram_slow.lib
  }
  typical {
    read_liberty $::env(LIB_TYP)
    read_liberty $::env(IO_LIB_TYP)
    read_liberty $::env(SRAM_LIB_TYP)
  }
  fast {
    read_liberty $::env(LIB_FAST)
    read_liberty $::env(IO_LIB_FAST)
    read_liberty $build/sram_fast.lib
  }
}
read_spef $views/${top}_$corner.spef
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
status "views: $corner Liberty written, setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

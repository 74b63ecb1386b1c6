# Setup slack of every endpoint at the slow corner in func mode, with one kind of parasitics.
# RC_CASE: reference (a plain session on RC_SPEF, as sign-off times it), placement, global or
# extracted (the flow's sessions, with RC_FILE for the estimates), or the flow's extraction before
# extract.tcl, with the cut resistance that RC_FILE leaves and no scale, as eco.tcl ran it
# (eco_extraction) or as views.tcl writes it for the timing models (views_extraction).
set case $::env(RC_CASE)
set database $::env(RC_DB)
set out $::env(RC_OUT_FILE)

if {$case eq "reference"} {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(IO_LIB_SLOW)
  read_liberty $::env(OUT_DIR)/sram_slow.lib
  read_db $database
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/sdc/func.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_spef $::env(RC_SPEF)
  set corner {}
} else {
  source $::env(FLOW_DIR)/scripts/common.tcl
  load_corners $database
  source $::env(RC_FILE)
  set ::clock_tree_built 1
  read_mode_sdc func
  set_propagated_clock [all_clocks]
  set corner [list -corner slow]

  switch $case {
    placement {
      estimate_parasitics -placement
    }
    global {
      # the router leaves a net that already has wires alone, so the routed wires go first
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
      set_routing_layers -signal $layers -clock $layers
      foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route -congestion_iterations 100 -allow_congestion -verbose
      estimate_parasitics -global_routing
    }
    extracted {
      source $::env(FLOW_DIR)/scripts/extract.tcl
      extract_like_signoff [file rootname $out]_spef
    }
    eco_extraction {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    }
    views_extraction {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
      write_spef [file rootname $out].spef
      read_spef [file rootname $out].spef
    }
    default {
      error "unknown case $case"
    }
  }
}

# worst slack of each endpoint over its path groups
set worst [dict create]
foreach end [sta::find_timing_paths -path_delay max {*}$corner -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [get_full_name [$end pin]]
  set slack [$end slack]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
set handle [open $out w]
puts $handle "# $case wns [format %.4f [sta::time_sta_ui [tcl::mathfunc::min {*}[dict values $worst]]]]"
dict for {pin slack} $worst {
  puts $handle "$pin\t[format %.4f [sta::time_sta_ui $slack]]"
}
close $handle
report_parasitic_annotation

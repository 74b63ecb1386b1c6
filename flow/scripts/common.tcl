set build $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)

proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(IO_LEF)
  read_lef $::env(BONDPAD_LEF)
  read_lef $::env(SRAM_LEF)
}

proc read_slow_libs {} {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(IO_LIB_SLOW)
  read_liberty $::env(OUT_DIR)/sram_slow.lib
}

proc load_stage {odb} {
  read_db $odb
  read_slow_libs
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc status {text} {
  puts "status: $text"
  set handle [open $::env(OUT_DIR)/status.txt a]
  puts $handle "[clock format [clock seconds] -format %H:%M] flow: $text"
  close $handle
}

set_thread_count $::env(THREADS)

# OpenSTA only warns about a name that matches nothing, so the flow stops on it
proc read_mode_sdc {mode} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(FLOW_DIR)/sdc/$mode.sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "$mode.sdc: $result"
  }
  set misses [regexp -all -inline -line {^.*(not found|no valid objects).*$} $messages]
  if {[llength $misses]} {
    error "$mode.sdc names objects that do not exist"
  }
}

proc check_constraints {mode} {
  sta::redirect_string_begin
  set failed [catch {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "check_setup: $result"
  }
  if {[string trim $messages] ne ""} {
    puts $messages
    error "$mode: check_setup is not clean"
  }
}

proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
}

# both corners, from the clock tree on, so that hold is repaired at the fast one
proc load_corners {odb} {
  read_db $odb
  define_corners slow fast
  read_liberty -corner slow $::env(LIB_SLOW)
  read_liberty -corner slow $::env(IO_LIB_SLOW)
  read_liberty -corner slow $::env(OUT_DIR)/sram_slow.lib
  read_liberty -corner fast $::env(LIB_FAST)
  read_liberty -corner fast $::env(IO_LIB_FAST)
  read_liberty -corner fast $::env(OUT_DIR)/sram_fast.lib
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# scan_en is left free in the flow, so that its tree gets buffered and shift paths repaired
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock clk_core [get_ports scan_en]
}

proc report_stage {stage} {
  set report $::env(OUT_DIR)/reports/$stage.rpt
  file mkdir [file dirname $report]
  report_worst_slack -max > $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [format "setup %.3f ns, TNS %.1f ns, hold %.3f ns" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
}

# repair_timing can string rebuffer cells one after another on a side path and then
# fail on it, so such chains are taken out before a second pass without buffering
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set chained 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set chained 1
        }
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains: [llength $names] cells removed"
  return [llength $names]
}

# detailed route, then antenna repair on the routed wires with the fill taken out,
# so the diodes find room beside the gates
proc route_detailed {name} {
  global build
  set arguments [list -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
  detailed_route -output_drc $build/reports/${name}_drc.rpt {*}$arguments
  remove_fillers
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build/reports/${name}_antennas_$round.rpt]
    status "$name: $violations antenna violations before round $round"
    if {!$violations} {
      break
    }
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN_PCT)
    detailed_route -output_drc $build/reports/${name}_drc.rpt {*}$arguments
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose

  set markers 0
  if {[file exists $build/reports/${name}_drc.rpt]} {
    set handle [open $build/reports/${name}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  check_antennas -report_file $build/reports/${name}_antennas.rpt
  return $markers
}

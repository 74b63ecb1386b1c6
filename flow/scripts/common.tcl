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
  source $::env(FLOW_DIR)/scripts/rc.tcl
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
  source $::env(FLOW_DIR)/scripts/rc.tcl
}

# scan_en is left free in the flow, so that its tree gets buffered and shift paths repaired
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock clk_core [get_ports scan_en]
  # the front-end flops shift on clk_core, so their scan enable is not timed to fe_clk
  set_false_path -from [get_ports scan_en] -to [get_clocks fe_clk]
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

# Pin diodes (diodes.tcl): a diode in front of each signal input of an SRAM or a pad cell
# and one beside each gate that such a block drives, on nets that reach no port. Each
# carries the instance and pin that it was placed for. A repair that buffers a net can leave
# a diode on the driver's side, or give a block's output a new gate, so each stage that
# buffers calls rehome_pin_diodes, which puts every diode back on its pin's net and adds the
# diodes that are missing, before the stage legalizes.
proc is_hard_block {master} {
  return [expr {[$master isBlock] || [string match PAD* [$master getType]]}]
}

proc pin_diode_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hard_block [$inst getMaster]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm input]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![is_hard_block $master] && [$master getName] ne $::env(DIODE_CELL)} {
            lappend pins [list $load gate]
          }
        }
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# in front of a block's pin, outside its halo and inside the core rows; beside a gate's pin
proc pin_diode_place {iterm kind} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$kind eq "gate"} {
    return [list $x $y]
  }
  set reach [expr {round(($::env(MACRO_HALO_UM) + 2.0) * $units)}]
  set box [[$iterm getInst] getBBox]
  set sides [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  set core [$block getCoreArea]
  set inset [expr {round(2.0 * $units)}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

proc pin_diode_target {diode} {
  set property [odb::dbStringProperty_find $diode diode_pin]
  if {$property eq "NULL"} {
    return NULL
  }
  lassign [$property getValue] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $pin_name]
}

# returns the diodes moved and added, and the diodes left without their pin
proc rehome_pin_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set moved 0
  set added 0
  set orphans 0
  set served [dict create]
  set index 0
  foreach diode [$block getInsts] {
    if {[odb::dbStringProperty_find $diode diode_pin] eq "NULL"} {
      continue
    }
    regexp {pin_diode_([0-9]+)$} [$diode getName] -> number
    set index [expr {max($index, $number + 1)}]
    set target [pin_diode_target $diode]
    if {$target eq "NULL" || [$target getNet] eq "NULL"} {
      incr orphans
      continue
    }
    dict set served [pin_name $target] 1
    set pin [$diode findITerm A]
    if {[$pin getNet] ne [$target getNet]} {
      $pin disconnect
      $pin connect [$target getNet]
      incr moved
    }
  }
  foreach entry [pin_diode_pins] {
    lassign $entry iterm kind
    if {[dict exists $served [pin_name $iterm]]} {
      continue
    }
    set diode [odb::dbInst_create $block $master pin_diode_$index]
    incr index
    odb::dbStringProperty_create $diode diode_pin [pin_name $iterm]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation {*}[pin_diode_place $iterm $kind]
    $diode setPlacementStatus PLACED
    dict set served [pin_name $iterm] 1
    incr added
  }
  return [list $moved $added $orphans]
}

# every pin that needs a diode has one on its net; the farthest from its pin, in um
proc check_pin_diodes {} {
  set block [ord::get_db_block]
  set served [dict create]
  set farthest 0.0
  set worst ""
  set count 0
  foreach diode [$block getInsts] {
    set target [pin_diode_target $diode]
    if {$target eq "NULL"} {
      continue
    }
    if {[[$diode findITerm A] getNet] ne [$target getNet]} {
      error "pin diode [$diode getName] is not on the net of [join [pin_name $target] /]"
    }
    dict set served [pin_name $target] 1
    set pin [$target getBBox]
    set box [$diode getBBox]
    set distance [expr {(abs(([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax])) +
                         abs(([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax]))) / 2.0 / [$block getDbUnitsPerMicron]}]
    if {$distance > $farthest} {
      set farthest $distance
      set worst [join [pin_name $target] /]
    }
    incr count
  }
  set inputs 0
  set gates 0
  foreach entry [pin_diode_pins] {
    lassign $entry iterm kind
    if {![dict exists $served [pin_name $iterm]]} {
      error "no pin diode at [join [pin_name $iterm] /]"
    }
    if {$kind eq "input"} {
      incr inputs
    } else {
      incr gates
    }
  }
  return [format "%d block inputs and %d gates that blocks drive, each with its diode (%d pin diodes); the farthest %.1f um from its pin (%s)" \
    $inputs $gates $count $farthest $worst]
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

# cells by kind, from their masters and the names that each repair step gives
proc report_cell_kinds {stage} {
  set block [ord::get_db_block]
  set kinds {logic "repair buffers" "gain buffers" "hold buffers" clock tie "fill and antenna" macros}
  foreach kind $kinds {
    dict set count $kind 0
    dict set area $kind 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
      set kind macros
    } elseif {[string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name] || [string match sg13g2_antenna* $master_name]} {
      set kind "fill and antenna"
    } elseif {[string match sg13g2_tie* $master_name]} {
      set kind tie
    } elseif {[regexp {^(clkbuf_|clkload|sram_clock_buffer_|clk_split)} $name]} {
      set kind clock
    } elseif {[string match hold* $name]} {
      set kind "hold buffers"
    } elseif {[string match gain* $name]} {
      set kind "gain buffers"
    } elseif {[regexp {^(fanout|wire|load_slew|max_cap|max_length|split|rebuffer|buffer|input|output)[0-9]} $name]} {
      set kind "repair buffers"
    } else {
      set kind logic
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set report $::env(OUT_DIR)/reports/${stage}_cells.rpt
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [format "%-18s %8s %12s" kind cells "area (um2)"]
  set line {}
  foreach kind $kinds {
    puts $handle [format "%-18s %8d %12.0f" $kind [dict get $count $kind] [dict get $area $kind]]
    lappend line "$kind [dict get $count $kind]"
  }
  close $handle
  return [join $line ", "]
}

# hold buffers by the pin kind that they delay, followed through chains of them
proc report_hold_buffers {stage} {
  set kinds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set pending [list [$output getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[string match hold* [$load_inst getName]]} {
          set next [[$load_inst findITerm X] getNet]
          if {$next ne "NULL" && [lsearch -exact $seen $next] < 0} {
            lappend seen $next
            lappend pending $next
          }
          continue
        }
        set pin [[$load getMTerm] getName]
        set master [[$load_inst getMaster] getName]
        if {[[$load_inst getMaster] isBlock]} {
          set kind "SRAM $pin"
        } elseif {[string match *gcp* $master]} {
          set kind "clock gate $pin"
        } elseif {[$load_inst findITerm CLK] ne "NULL"} {
          set kind "register $pin"
        } else {
          set kind "logic or pad $pin"
        }
        dict lappend kinds $kind [$inst getName]
      }
    }
  }
  set report $::env(OUT_DIR)/reports/${stage}_hold_buffers.rpt
  file mkdir [file dirname $report]
  set handle [open $report w]
  set line {}
  foreach kind [lsort [dict keys $kinds]] {
    set count [llength [lsort -unique [dict get $kinds $kind]]]
    puts $handle [format "%-24s %6d" $kind $count]
    lappend line "$kind $count"
  }
  close $handle
  return [join $line ", "]
}

# Useful skew for what sizing leaves: a register or clock gate that still misses setup
# gets buffers ahead of its clock pin, where the paths that it launches have the slack
# to give. Hold is repaired afterwards.
proc gated_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[$load findITerm CLK] ne "NULL"} {
        lappend flops $load
      }
    }
  }
  return $flops
}

# Each register or clock gate whose setup slack is under the target is clocked later through
# sg13g2_buf_4 steps of about 0.12 ns, up to 0.03 ns over the target, as far as the paths
# that it launches leave 0.1 ns to spare.
proc skew_failing_endpoints {block prefix {target 0.0}} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set step 0.12
  set skewed 0
  # a later ECO round keeps the names of the earlier one's buffers
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set first $index

  # path ends are gathered first, because the next search frees them
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    if {![[$path pin] is_top_level_port]} {
      lappend failing [list [sta::sta_to_db_inst [[$path pin] instance]] [sta::time_sta_ui [$path slack]]]
    }
  }
  foreach entry $failing {
    lassign $entry inst slack
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      set launchers [gated_flops $inst]
    } else {
      set launchers [list $inst]
    }
    set pins {}
    foreach launcher $launchers {
      lappend pins {*}[get_pins [$launcher getName]/CLK]
    }
    set launched [find_timing_paths -path_delay max -from $pins -group_path_count 1]
    set spare [expr {[llength $launched] ? [sta::time_sta_ui [[lindex $launched 0] slack]] - 0.1 : 1.0}]
    set count [expr {int(ceil(($target + 0.03 - $slack) / $step))}]
    if {$count * $step > $spare} {
      set count [expr {int($spare / $step)}]
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set net [$clock getNet]
      set cell [odb::dbInst_create $block $master ${prefix}_$index]
      set branch [odb::dbNet_create $block ${prefix}_net_$index]
      $branch setSigType CLOCK
      [$cell findITerm A] connect $net
      $clock disconnect
      $clock connect $branch
      [$cell findITerm X] connect $branch
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      incr index
    }
    if {$count > 0} {
      incr skewed
    }
  }
  return [list $skewed [expr {$index - $first}]]
}

# obstructions over the band between the pad ring and the die edge, on every routing layer
proc close_outer_band {block} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set band [expr {round($::env(PAD_RING_OFFSET_UM) * [$tech getDbUnitsPerMicron])}]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set obstructions {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    foreach box [list [list 0 0 $x1 $band] [list 0 [expr {$y1 - $band}] $x1 $y1] \
        [list 0 0 $band $y1] [list [expr {$x1 - $band}] 0 $x1 $y1]] {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
    }
  }
  return $obstructions
}

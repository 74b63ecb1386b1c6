# Hold delay cells on setup-critical paths.
#
# The hold repair of the tree and route stages put sg13g2_dlygate4sd3_1 cells into data paths
# whose setup slack was ample then. ECO 7c ended at -0.0075 ns on one endpoint
# (g_engine[0] adder_left[27]) whose path held two of them, 1.30 ns of its 6.81 ns at the slow
# corner, with 0.50 and 0.30 ns of hold slack through them at the fast corner. Each delay cell
# on the worst path of an endpoint under the setup margin is replaced by the shortest cell of
# the same function that keeps every hold path through it above the hold margin; a cell that
# no candidate leaves above the margin is put back as it was.

proc pin_slack {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc ease_hold_delays {setup_margin hold_margin} {
  set shortest_first {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  set eased 0
  set kept 0
  # the paths are read out as names first: a path object is freed once the netlist changes
  set worklist {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    set delays {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"
          && [string match sg13g2_dlygate4sd* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend delays [get_full_name $pin]
      }
    }
    if {[llength $delays]} {
      lappend worklist [list [get_full_name [get_property $path endpoint]] $delays]
    }
  }
  set visited {}
  foreach item $worklist {
    lassign $item endpoint_name delays
    set endpoint [get_pins $endpoint_name]
    foreach pin_name $delays {
      if {$pin_name in $visited} {
        continue
      }
      lappend visited $pin_name
      if {[pin_slack $endpoint max] >= $setup_margin} {
        break
      }
      set pin [get_pins $pin_name]
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set original [get_property $inst ref_name]
      set chosen ""
      foreach candidate $shortest_first {
        if {$candidate eq $original} {
          break
        }
        replace_cell $inst $candidate
        if {[pin_slack $pin min] >= $hold_margin} {
          set chosen $candidate
          break
        }
      }
      if {$chosen eq ""} {
        replace_cell $inst $original
        incr kept
      } else {
        puts [format "hold delay %s: %s -> %s, endpoint %s setup %.3f ns, hold through it %.3f ns" \
                $name $original $chosen $endpoint_name [pin_slack $endpoint max] [pin_slack $pin min]]
        incr eased
      }
    }
  }
  return [list $eased $kept]
}

# Hold delay cells on a register's trunk.
#
# The hold repair puts its delay cells at the first driver along a hold path whose
# hold-failing loads have setup slack for them. A register whose Q feeds one gain buffer
# then gets them between Q and that buffer, and every load pays for the hold need of some:
# route 10's third ECO round ended at -0.049 ns on engine 1's snapshot_sum[39] to
# u_dump.entry_cancel[2], 0.82 ns of whose path was hold19739 and hold17361 ahead of
# gain6475 (eight loads), and the setup-critical loads share the logic below the buffer with
# the hold-critical ones, so no split of the buffer's loads separates them
# (runs/route10.rst). Such chains on paths under the setup margin are taken out here, and the
# round's hold repair then places their delay again, first where the setup margin allows.
proc trunk_hold_chains {setup_margin} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        lappend cells [list [get_full_name $cell] [get_property $cell ref_name]]
      }
    }
    # the launching register, then one or more delay cells
    if {[llength $cells] < 3 || ![string match sg13g2_*df* [lindex $cells 0 1]]} {
      continue
    }
    set chain {}
    foreach cell [lrange $cells 1 end] {
      if {![string match hold* [lindex $cell 0]]} {
        break
      }
      lappend chain [lindex $cell 0]
    }
    if {[llength $chain] && $chain ni $found} {
      lappend found $chain
    }
  }
  return $found
}

proc remove_trunk_hold_chains {block setup_margin} {
  set chains 0
  set removed {}
  foreach chain [trunk_hold_chains $setup_margin] {
    set insts {}
    foreach name $chain {
      lappend insts [$block findInst [string map {\\ {}} $name]]
    }
    if {"NULL" in $insts} {
      continue
    }
    # a pure chain: each cell but the last drives only the next
    set pure 1
    foreach inst [lrange $insts 0 end-1] {
      set loads 0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        set pure 0
      }
    }
    if {!$pure} {
      continue
    }
    set trunk [[[lindex $insts 0] findITerm A] getNet]
    set last [[[lindex $insts end] findITerm X] getNet]
    set loads {}
    foreach iterm [$last getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $trunk
    }
    # the cells stay, driving nothing, until incremental global routing has ended, since
    # removing a cell inside it crashed in GlobalRouter::removeNet (grt.tcl)
    puts "trunk hold chain taken out: [join $chain { }]"
    incr chains
    lappend removed {*}$insts
  }
  return [list $chains $removed]
}

proc destroy_cells {insts} {
  foreach inst $insts {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      set pins 0
      foreach iterm [$net getITerms] {
        incr pins
      }
      if {$pins == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

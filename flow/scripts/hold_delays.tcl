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

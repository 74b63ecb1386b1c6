source $::env(FLOW_DIR)/scripts/common.tcl
load_corners $build/placed.odb
read_mode_sdc func
free_scan_enable

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM clock pins
# The tree builder puts SRAMs on the clock gates' early branch, about 1 ns ahead of
# their capture registers. Their clock pins are taken off the tree here and hung on
# the register tree afterwards, beside the leaf buffers of those registers.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# clock tree
# The kit's Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters
# hold 8 sinks at most and long trunks are buffered every 100 um.
# The tree is built without non-default rules, since repair_timing on a tree with them
# can stop with ODB-0445.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE_UM) \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# registers that capture an SRAM's read data, through any repair buffers
proc capture_registers {sram} {
  set registers {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [input_loads $net] {
      set inst [$load getInst]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        lappend registers $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[driver_of_inst $inst] getNet]
      }
    }
  }
  return $registers
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

set index 0
foreach sram $srams {
  set best ""
  foreach register [capture_registers $sram] {
    set leaf [[driver_of [[$register findITerm CLK] getNet]] getInst]
    set parent [[$leaf findITerm A] getNet]
    set fanout [llength [input_loads $parent]]
    if {$best eq "" || $fanout < [lindex $best 2]} {
      set best [list $leaf $parent $fanout]
    }
  }
  lassign $best leaf parent fanout
  if {$fanout >= 8} {
    error "no branch with room for the clock of [$sram getName]"
  }
  set root [[driver_of $parent] getInst]
  while {[string match sg13g2_buf_* [[$root getMaster] getName]]} {
    set root [[driver_of [[$root findITerm A] getNet]] getInst]
  }
  if {[string match *gcp* [[$root getMaster] getName]]} {
    error "the capture registers of [$sram getName] sit behind the clock gate [$root getName]"
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} {
    [$sram findITerm $pin] connect $net
  }
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]: clock from [$parent getName] (fanout $fanout) through [$buffer getName]"
  incr index
}

# The tree builder gives a small tree's root all its clusters (16 on fe_clk), over the
# kit's fanout limit of 8. Such a net gets one more level, its loads split by place.
proc split_wide_clock_nets {block limit} {
  set index 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] && ![string match *gcp* $master]} {
      continue
    }
    set net [[driver_of_inst $inst] getNet]
    set loads [input_loads $net]
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set sorted [lsort -command compare_x $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_split_$index]
      set branch [odb::dbNet_create $block clk_split_$index]
      $branch setSigType CLOCK
      set x 0
      set y 0
      foreach load $group {
        lassign [[$load getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "[$net getName]: $count loads split over $groups buffers"
  }
}

proc compare_x {left right} {
  expr {[lindex [[$left getInst] getLocation] 0] - [lindex [[$right getInst] getLocation] 0]}
}

split_wide_clock_nets $block 8

# The tree builder hangs a few sinks on inner tree nets beside the next level's buffers,
# one of them 360 um from its driver at 282 ps of slew (route 4). Those sinks get a
# leaf buffer of their own among them, at their mean place. Beside the driver, as first
# written, the leaf buffer left the long wire on its own output: route 7's one clock pin
# over the slew limit (168 ps against 150 at the typical corner) was a flop 430 um from
# its leaf buffer.
proc mean_place {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc buffer_inner_sinks {block} {
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[driver_of_inst $inst] getNet]
    set sinks {}
    set buffers 0
    foreach load [input_loads $net] {
      set sink [$load getInst]
      if {[string match sg13g2_buf* [[$sink getMaster] getName]]} {
        incr buffers
      } elseif {[$sink findITerm GCLK] eq "NULL" && ![[$sink getMaster] isBlock]} {
        lappend sinks $load
      }
    }
    if {!$buffers || ![llength $sinks]} {
      continue
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sink_$index]
    set branch [odb::dbNet_create $block clk_sink_$index]
    $branch setSigType CLOCK
    foreach load $sinks {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[mean_place $sinks]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}
puts "[buffer_inner_sinks $block] inner tree nets give their sinks a leaf buffer"
global_connect

set_propagated_clock [all_clocks]
status "clock tree built"

detailed_placement
estimate_parasitics -placement

# gated branches
# The tree builder hangs each gate's subtree off the trunk without balancing it, and a
# small one (24 target flops) arrived 1.1 ns before the ungated flops. Buffers ahead of
# the gate's clock pin bring each gated group's mean arrival to that of the ungated
# flops, which also gives the gate's enable path the same time.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc mean_arrivals {block} {
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set root [clock_root $inst]
    if {$root eq ""} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    dict lappend sums [$root getName] $arrival
  }
  set means [dict create]
  dict for {root arrivals} $sums {
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    dict set means $root [expr {$total / [llength $arrivals]}]
  }
  return $means
}

proc delay_gate_clock {block gate count index_name} {
  upvar $index_name index
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set pin [$gate findITerm CLK]
  for {set step 0} {$step < $count} {incr step} {
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$index]
    set branch [odb::dbNet_create $block clk_balance_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    $pin disconnect
    $pin connect $branch
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
}

set clock_pad [$block findInst u_pads.u_pad_south_clk_core]
set means [mean_arrivals $block]
set reference [dict get $means [$clock_pad getName]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *gcp* [[$inst getMaster] getName]] && [dict exists $means [$inst getName]]} {
    lappend gates $inst
  }
}
# Useful skew: each gated group is clocked later than the ungated flops, by less than
# the slack of the paths that its flops launch (1.4 ns from stage 1 and 1.7 ns from the
# targets after the tree of route 4). The gates' enables come from the parity check of
# stage 4 and get the same time more. The snapshot entries load stage 4 straight from
# its flops, so their skew stays within the flops' clock-to-output time, or every one
# of those 4,500 paths needs a hold buffer.
proc gate_skew {name} {
  foreach {pattern skew} {*u_stage1_gate* 0.6 *g_target* 0.7 *g_entry* 0.3} {
    if {[string match $pattern $name]} {
      return $skew
    }
  }
  return 0.0
}

set balance_index 0
set first_step 0.15
set inserted [dict create]
foreach gate $gates {
  set short [expr {$reference + [gate_skew [$gate getName]] - [dict get $means [$gate getName]]}]
  set count [expr {int($short / $first_step)}]
  if {$count > 0} {
    delay_gate_clock $block $gate $count balance_index
    dict set inserted [$gate getName] [list $count $short]
  }
}
estimate_parasitics -placement
set means [mean_arrivals $block]
set reference [dict get $means [$clock_pad getName]]
dict for {name entry} $inserted {
  lassign $entry count short
  set left [expr {$reference + [gate_skew $name] - [dict get $means $name]}]
  set step [expr {($short - $left) / $count}]
  if {$step > 0.02 && $left > $step / 2} {
    delay_gate_clock $block [$block findInst $name] [expr {int($left / $step + 0.5)}] balance_index
  }
}
detailed_placement
estimate_parasitics -placement
set means [mean_arrivals $block]
set reference [dict get $means [$clock_pad getName]]
set spread {}
foreach gate $gates {
  lappend spread [expr {[dict get $means [$gate getName]] - $reference - [gate_skew [$gate getName]]}]
}
set spread [lsort -real $spread]
status [format "gated branches: %d balance buffers, group means from %.3f to %.3f ns of their targets after the ungated %.3f ns" \
  $balance_index [lindex $spread 0] [lindex $spread end] $reference]

report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt
status "after the tree: [report_stage cts_before_repair]"

# the SDC again, now with the tree built
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS)
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS) -skip_buffering
}
lassign [skew_failing_endpoints $block clkbuf_skew] skewed skew_buffers
detailed_placement
estimate_parasitics -placement
status "useful skew: $skewed registers and gates clocked later through $skew_buffers buffers: [report_stage cts_skewed]"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
detailed_placement
estimate_parasitics -placement
status "func repaired: [report_stage cts_func]"

check_placement -verbose
check_supplies
status "cells: [report_cell_kinds cts_func]"
status "hold buffers: [report_hold_buffers cts_func]"
write_db $build/cts_func.odb
status "clock tree written, func repaired"

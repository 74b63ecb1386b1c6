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
global_connect

set_propagated_clock [all_clocks]
status "clock tree built"

detailed_placement
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt
status "after the tree: [report_stage cts_before_repair]"

# port budgets count from the mean arrival at the registers, which exists only now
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
detailed_placement
estimate_parasitics -placement
status "func repaired: [report_stage cts_func]"

check_placement -verbose
check_supplies
write_db $build/cts_func.odb
status "clock tree written, func repaired"

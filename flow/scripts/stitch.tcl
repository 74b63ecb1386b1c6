# Chains are cut from serpentines through the placed scan flops, one for each clock
# root (a clock gate or the ungated clock), so each chain is a compact region and the
# six lengths differ by one at most. A shift from one gated branch to another sees the
# skew between them, which cost about 2,200 hold buffers when the chains crossed
# branches at random.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc pad_net {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  error "port $port reaches no pad cell"
}

# the cell that drives a flop's clock, through buffers and inverters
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
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set strip [expr {round(40.0 * $dbu)}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend groups [clock_root $inst] [list $row $along $inst $x $y]
  }
}

# groups follow one another by the serpentine place of their centre
set group_order {}
dict for {root members} $groups {
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]
  dict set groups $root $members
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 3]
    incr sum_y [lindex $member 4]
  }
  set row [expr {$sum_y / [llength $members] / $strip}]
  set x [expr {$sum_x / [llength $members]}]
  lappend group_order [list $row [expr {$row % 2 ? -$x : $x}] $root]
}
set group_order [lsort -integer -index 1 $group_order]
set group_order [lsort -integer -index 0 $group_order]
set ordered {}
foreach entry $group_order {
  lappend ordered {*}[dict get $groups [lindex $entry 2]]
}
puts "scan flops in [dict size $groups] clock groups"

set first_stages {}
set handle [open $::env(OUT_DIR)/synchronizer_first_stages.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    dict set first_stages [string trim $line] 1
  }
}
close $handle

set count [llength $ordered]
set test_mode [[pad_net $block test_mode p2c] getNet]
set and_master [$db findMaster sg13g2_and2_1]
set chain_file [open $::env(OUT_DIR)/scan_chains.txt w]

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set members {}
  foreach entry [lrange $ordered $start [expr {$start + $length - 1}]] {
    lappend members [lindex $entry 2]
  }
  incr start $length

  # a synchronizer's first stage may not end a chain, since its input is foreign
  set last [expr {[llength $members] - 1}]
  while {[dict exists $first_stages [string map {\\ {}} [[lindex $members $last] getName]]]} {
    incr last -1
  }
  if {$last != [llength $members] - 1} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  # the scan input is gated by test_mode, so in functional modes no front-end path reaches a chain
  set head [odb::dbInst_create $block $and_master "scan_in_gate_$chain"]
  [$head findITerm A] connect [[pad_net $block "fe_data\[$chain\]" p2c] getNet]
  [$head findITerm B] connect $test_mode
  set source_net [odb::dbNet_create $block "scan_in_core_$chain"]
  [$head findITerm X] connect $source_net
  set first_box [[lindex $members 0] getBBox]
  $head setLocation [$first_box xMin] [$first_box yMin]
  $head setPlacementStatus PLACED
  foreach inst $members {
    [$inst findITerm SCD] connect $source_net
    set q [$inst findITerm Q]
    set source_net [$q getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $q connect $source_net
    }
    puts $chain_file "$chain [$inst getName]"
  }

  # scan_out stays low outside test mode
  set pad_input [pad_net $block "scan_out\[$chain\]" c2p]
  set old [$pad_input getNet]
  $pad_input disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $test_mode
  set out_net [odb::dbNet_create $block "scan_out_core_$chain"]
  [$gate findITerm X] connect $out_net
  $pad_input connect $out_net
  set last_box [[lindex $members end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED

  puts "chain $chain: [llength $members] flops, ends at [[lindex $members end] getName]"
}
close $chain_file
global_connect

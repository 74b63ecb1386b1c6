# usage: CHECK_DB=build/santolina_corr/placed.odb openroad -exit scripts/check_floorplan.tcl
# The floorplan database 2_floorplan.odb is read from the same folder.

set placed_db $::env(CHECK_DB)
set floorplan_db [file join [file dirname $placed_db] 2_floorplan.odb]
set misses 0

proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

proc pass {text} {
  puts "ok: $text"
}

proc setting {name} {
  set handle [open flow/Makefile.inc]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name\\s*:?=\\s*(.*?)\\s*$" $text -> value]} {
    error "flow/Makefile.inc sets no $name"
  }
  return $value
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# utilization at the floorplan
read_db $floorplan_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set target [setting CORE_UTILIZATION]
set utilization [expr {$used / $core_area}]
if {abs($target - 0.52) > 0.001} {
  miss "flow setting CORE_UTILIZATION is $target, not 0.52"
}
if {abs($utilization - 0.52) > 0.01} {
  miss [format "utilization at the floorplan is %.3f, not 0.52" $utilization]
} else {
  pass [format "utilization at the floorplan %.3f" $utilization]
}
if {[$core dx] != [$core dy]} {
  miss "core is not square"
}

# placed design, read into the same session in place of the floorplan
odb::dbChip_destroy [$block getChip]
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_side [expr {$core_y1 - $core_y0}]

# keep-out
set keepout [setting KEEPOUT_UM]
if {$keepout != 250} {
  miss "flow setting KEEPOUT_UM is $keepout, not 250"
}
set kx0 [expr {round(($core_x1 - 250.0) * 1000)}]
set ky0 [expr {round(($core_y1 - 250.0) * 1000)}]
set kx1 [expr {round($core_x1 * 1000)}]
set ky1 [expr {round($core_y1 * 1000)}]
proc covers {box x0 y0 x1 y1} {
  return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $kx0 $ky0 $kx1 $ky1]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  miss "keep-out has no hard placement blockage"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers $box $kx0 $ky0 $kx1 $ky1]} {
      set found 1
    }
  }
  if {!$found} {
    miss "keep-out has no routing blockage on $layer"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isCore] || [$master isBlock]) && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    miss "[plain [$inst getName]] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    miss "row [$row getName] enters the keep-out"
  }
}
pass "keep-out checked"

# pads
set pad_order {
  west  {IOVDD fe_data[7] fe_data[6] fe_data[5] fe_data[4] VSS fe_clk VDD fe_data[3] fe_data[2] fe_data[1] fe_data[0]}
  south {IOVSS VDD test_mode scan_en clk_core rst_n VSS jtag_trst_n jtag_tck jtag_tms jtag_tdi jtag_tdo}
  east  {irq fault VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso VDD VSS IOVDD IOVSS}
  north {IOVSS VSS scan_out[5] scan_out[4] scan_out[3] VDD scan_out[2] scan_out[1] scan_out[0] IOVDD VSS VDD}
}
set supply_of {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
foreach side {west south east north} {
  set pads_on($side) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  if {[dict exists $supply_of $master]} {
    set label [dict get $supply_of $master]
  } else {
    set label ?
    set net [[$inst findITerm pad] getNet]
    foreach bterm [$net getBTerms] {
      set label [$bterm getName]
    }
  }
  # order runs anticlockwise from the north-west corner
  set distances [list west $x south $y east [expr {$die_x1 - $x}] north [expr {$die_y1 - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [dict get {west 0 south 0 east 0 north 0} $side]
  switch $side {
    west  { set along [expr {-$y}] }
    south { set along $x }
    east  { set along $y }
    north { set along [expr {-$x}] }
  }
  lappend pads_on($side) [list $along $label]
}
foreach side {west south east north} {
  set names {}
  foreach entry [lsort -real -index 0 $pads_on($side)] {
    lappend names [lindex $entry 1]
  }
  if {[join $names] ne [join [dict get $pad_order $side]]} {
    miss "$side pads are [join $names], the plan has [join [dict get $pad_order $side]]"
  } else {
    pass "$side pads in order"
  }
}

# SRAM bands
set width 784.48
set height 118.78
set band [expr {$core_side / 3.0}]
set seam [expr {[setting SEAM_GAP_UM] / 2.0}]
# The seam between SRAMs that face top edge to top edge (the plan's Floorplan section):
# the array's NWell reaches the LEF outline at the top edge and stands 0.225 um beyond it
# at the bottom edge, so facing wells stand the seam apart; the kit's NW.b1 asks 1.8 um
# between wells of different nets, which sign-off's black-box view of the SRAM gives them,
# and the plan keeps 0.2 um more.
set well_reach {R0 {north 0.0 south 0.225} MX {north 0.225 south 0.0}}
set nw_b1 1.8
set seam_margin 0.2
set seam_minimum [expr {$nw_b1 + [dict get $well_reach R0 north] + [dict get $well_reach MX south] + $seam_margin}]
if {[setting SEAM_GAP_UM] < $seam_minimum - 1e-6} {
  miss [format "flow setting SEAM_GAP_UM is %s, under the %.2f um that facing SRAM wells need" \
          [setting SEAM_GAP_UM] $seam_minimum]
} else {
  pass [format "flow setting SEAM_GAP_UM %s, at least %.2f um" [setting SEAM_GAP_UM] $seam_minimum]
}
set expected [list \
  0 u_state      $core_x0 $core_y0 MX \
  0 u_code_data  $core_x0 [expr {$core_y0 + $band - $height - $seam}] R0 \
  0 u_code_pilot [expr {$core_x1 - $width}] [expr {$core_y0 + $band - $height - $seam}] R0 \
  1 u_state      $core_x0 [expr {$core_y0 + $band + $seam}] MX \
  1 u_code_data  $core_x0 [expr {$core_y0 + 2 * $band - $height - $seam}] R0 \
  1 u_code_pilot [expr {$core_x1 - $width}] [expr {$core_y0 + 2 * $band - $height - $seam}] R0 \
  2 u_code_data  $core_x0 [expr {$core_y0 + 2 * $band + $seam}] MX \
  2 u_code_pilot [expr {$core_x1 - $width}] [expr {$core_y0 + 2 * $band + $seam}] MX \
  2 u_state      $core_x0 [expr {$core_y1 - $height}] R0]
set macros {}
foreach {engine memory x y orientation} $expected {
  set name "g_engine\\\[$engine\\\].u_engine.$memory.u_macro"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "no SRAM [plain $name]"
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set actual_x [microns [$box xMin]]
  set actual_y [microns [$box yMin]]
  if {[$inst getOrient] ne $orientation} {
    miss "[plain $name] is [$inst getOrient], the plan has $orientation"
  }
  if {abs($actual_x - $x) > 0.01 || abs($actual_y - $y) > 0.01} {
    miss [format "%s at (%.2f %.2f), the plan puts it at (%.2f %.2f)" [plain $name] $actual_x $actual_y $x $y]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[plain $name] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    miss "[plain $name] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[plain $name] is not fixed ([$inst getPlacementStatus])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    if {[overlaps $a [[[lindex $macros $j] getBBox] xMin] [[[lindex $macros $j] getBBox] yMin] \
          [[[lindex $macros $j] getBBox] xMax] [[[lindex $macros $j] getBBox] yMax]]} {
      miss "[plain [[lindex $macros $i] getName]] overlaps [plain [[lindex $macros $j] getName]]"
    }
  }
}
# wells of SRAMs that stand above one another, as placed: the outline gap less the wells'
# reach beyond each facing outline (R0's top edge is its north edge, MX's its south edge)
set facing 0
foreach a $macros {
  foreach b $macros {
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    if {$a eq $b || [$boxa yMax] > [$boxb yMin] || [$boxa xMax] <= [$boxb xMin] || [$boxb xMax] <= [$boxa xMin]} {
      continue
    }
    set gap [microns [expr {[$boxb yMin] - [$boxa yMax]}]]
    if {$gap > 100.0} {
      continue
    }
    set wells [expr {$gap - [dict get $well_reach [$a getOrient] north] - [dict get $well_reach [$b getOrient] south]}]
    incr facing
    if {$wells < $nw_b1 + $seam_margin - 1e-6} {
      miss [format "wells of %s and %s stand %.3f um apart, under %.2f um" \
              [plain [$a getName]] [plain [$b getName]] $wells [expr {$nw_b1 + $seam_margin}]]
    } else {
      pass [format "wells of %s and %s stand %.3f um apart" [plain [$a getName]] [plain [$b getName]] $wells]
    }
  }
}
if {$facing != 3} {
  miss "$facing pairs of SRAMs face each other across a seam, the plan has 3"
}
set channel [expr {$core_side - 2 * $width}]
if {$channel < 100.0} {
  miss [format "middle channel %.1f um, under 100 um" $channel]
} else {
  pass [format "SRAM bands checked, middle channel %.1f um" $channel]
}

# routing layers
set layers "[setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
if {[setting MAX_ROUTING_LAYER] ne "Metal5" || [setting MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
  miss "signal routing layers are $layers, not within Metal1 to Metal5"
} else {
  pass "signal routing on $layers"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [string match TopMetal* [$layer getName]]} {
        miss "net [plain [$net getName]] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# scan chains, traced through buffers from each scan input pad
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[loads_through_buffers $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pad_core_net {block port pin} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}

set chains [setting SCAN_CHAINS]
if {$chains != 6} {
  miss "flow setting SCAN_CHAINS is $chains, not 6"
}
set first_stages {}
set handle [open [file join [file dirname $placed_db] synchronizer_first_stages.txt]]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    dict set first_stages [string trim $line] 1
  }
}
close $handle
if {![dict size $first_stages]} {
  miss "no synchronizer first stages listed by synthesis"
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < 6} {incr chain} {
  set net [pad_core_net $block "fe_data\[$chain\]" p2c]
  set length 0
  set ended 0
  set last ""
  # from the pad, past the test_mode gate, to the first flop
  set next {}
  foreach iterm [loads_through_buffers $net] {
    if {[[$iterm getInst] getName] eq "scan_in_gate_$chain"} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  while {1} {
    set scan_loads {}
    set out_gate ""
    foreach iterm [loads_through_buffers $net] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "SCD"} {
        lappend scan_loads [$iterm getInst]
      } elseif {[[$iterm getInst] getName] eq "scan_out_gate_$chain"} {
        set out_gate [$iterm getInst]
      }
    }
    if {[llength $scan_loads] > 1} {
      miss "chain $chain forks after [plain $last]"
      break
    }
    if {![llength $scan_loads]} {
      set ended [expr {$out_gate ne ""}]
      break
    }
    set flop [lindex $scan_loads 0]
    if {[dict exists $on_chain [$flop getName]]} {
      miss "chain $chain meets [plain [$flop getName]] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    set last [$flop getName]
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {!$ended} {
    miss "chain $chain does not reach scan_out\[$chain\] through its test_mode gate"
  }
  if {[dict exists $first_stages [plain $last]]} {
    miss "chain $chain ends on the synchronizer stage [plain $last]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      miss "scan flop $name is on no chain"
    }
    if {[string match u_tap.* $name]} {
      miss "TAP flop $name is a scan flop"
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  miss "chain lengths $lengths are not balanced"
} else {
  pass "six chains of $lengths flops, $scan_flops scan flops"
}

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: clean"
exit 0

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $build/3_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# The ring is not tied to the pads by pdngen, whose -connect_to_pads straps sit in the filler
# gaps, keep most TopMetal2 stripes off the ring and stop 2 um short of the north and south
# ring sides. The pads get straps of their own below.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 -core_offsets 4.0

# Followpins stop at the core edge and take current only from the TopMetal1 stripes,
# because tied to the ring they run beside the top metals from the ring into the core.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# VDD and VSS stripe pairs about 100 um apart, the outer pairs 6 um inside the core edges
set stripe_offset 6.0
set pair_width 16.0
foreach {layer span} [list TopMetal1 [$core dx] TopMetal2 [$core dy]] {
  set room [expr {$span / double($dbu) - 2 * $stripe_offset - $pair_width}]
  set pitch [expr {floor($room / round($room / 100.0) * 100) / 100}]
  add_pdn_stripe -grid core -layer $layer -width 6.0 -spacing 4.0 -pitch $pitch -offset $stripe_offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM straps
define_pdn_grid -macro -name sram -cells $::env(SRAM) -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pad straps
set top_metal1 [$tech findLayer TopMetal1]
set top_via2 [$tech findLayer TopVia2]
set top_metal2 [$tech findLayer TopMetal2]
set strap_width [expr {round(24.0 * $dbu)}]
set strap_gap [expr {round(16.0 * $dbu)}]
set strap_inset [expr {round(8.0 * $dbu)}]
set strap_spacing [expr {round(2.0 * $dbu)}]

proc pin_boxes {iterm layer} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set low [odb::new_Point [$box xMin] [$box yMin]]
      set high [odb::new_Point [$box xMax] [$box yMax]]
      $transform apply $low
      $transform apply $high
      lappend boxes [list [expr {min([$low x], [$high x])}] [expr {min([$low y], [$high y])}] \
        [expr {max([$low x], [$high x])}] [expr {max([$low y], [$high y])}]]
    }
  }
  return $boxes
}

# TopVia2 cuts of 0.9 um at a 1.96 um pitch with 0.5 um enclosure, one via a size
proc add_via_array {block swire box} {
  global top_metal1 top_via2 top_metal2 dbu
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set cut [expr {round(0.9 * $dbu)}]
  set pitch [expr {round(1.96 * $dbu)}]
  set margin [expr {round(0.5 * $dbu)}]
  set columns [expr {($width - 2 * $margin - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * $margin - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    error "no room for a TopVia2 cut in [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
  }
  set name "pad_strap_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set half_x [expr {$width / 2}]
    set half_y [expr {$height / 2}]
    odb::dbBox_create $via $top_metal1 [expr {-$half_x}] [expr {-$half_y}] [expr {$width - $half_x}] [expr {$height - $half_y}]
    odb::dbBox_create $via $top_metal2 [expr {-$half_x}] [expr {-$half_y}] [expr {$width - $half_x}] [expr {$height - $half_y}]
    set start_x [expr {-(($columns - 1) * $pitch + $cut) / 2}]
    set start_y [expr {-(($rows - 1) * $pitch + $cut) / 2}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set cx [expr {$start_x + $column * $pitch}]
        set cy [expr {$start_y + $row * $pitch}]
        odb::dbBox_create $via $top_via2 $cx $cy [expr {$cx + $cut}] [expr {$cy + $cut}]
      }
    }
  }
  odb::dbSBox_create $swire $via [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}] STRIPE
  return [expr {$columns * $rows}]
}

# Every core supply pad gets up to two 24 um straps straight to its ring side. On the west
# and east sides they run on TopMetal2 over the TopMetal1 ring sides. On the north and
# south sides VDD runs on TopMetal2 into its outer ring, while VSS runs on TopMetal1 from
# the pad's inner rail under the VDD ring. A VDD strap joins the pad's own TopMetal2 pin,
# which the pad ties to its rail, and a VSS strap is tied to the pad's TopMetal1 rail.
set pad_masters {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
set strap_count 0
set cut_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_masters $master]} {
    continue
  }
  set iterm [$inst findITerm [dict get $pad_masters $master]]
  set net [$iterm getNet]
  set pad [$inst getBBox]

  if {[$pad xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad xMin] >= [$core xMax]} {
    set side east
  } elseif {[$pad yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  set vertical [expr {$side in {west east}}]

  # edges along and across the pad row, as {low high}
  if {$vertical} {
    set along [list [$pad yMin] [$pad yMax]]
    set ring_layer $top_metal1
  } else {
    set along [list [$pad xMin] [$pad xMax]]
    set ring_layer $top_metal2
  }
  if {$master eq "sg13g2_IOPadVss" && !$vertical} {
    set strap_layer $top_metal1
  } else {
    set strap_layer $top_metal2
  }

  # the pad's rail nearest the core, and the ring side between pad and core. A VDD strap
  # stops at the pad's TopMetal2 pin, because the pad's drawn TopMetal2 behind the pin has
  # notches that a strap across it leaves under the 2 um spacing (TM2.b).
  if {$master eq "sg13g2_IOPadVdd"} {
    set rail_layer $top_metal2
  } else {
    set rail_layer $top_metal1
  }
  set rail {}
  foreach box [pin_boxes $iterm $rail_layer] {
    lassign $box x0 y0 x1 y1
    set edge [dict get [list west $x1 east [expr {-$x0}] south $y1 north [expr {-$y0}]] $side]
    if {$rail eq "" || $edge > $rail_edge} {
      set rail $box
      set rail_edge $edge
    }
  }
  set ring {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $ring_layer} {
        continue
      }
      set inside [dict get [list west [expr {[$box xMax] <= [$core xMin]}] east [expr {[$box xMin] >= [$core xMax]}] \
        south [expr {[$box yMax] <= [$core yMin]}] north [expr {[$box yMin] >= [$core yMax]}]] $side]
      if {$inside} {
        set ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$rail eq "" || $ring eq ""} {
    error "[$inst getName]: no [$rail_layer getName] rail or no [$net getName] ring on the $side side"
  }

  # across the row: from the rail's far edge to the ring's core-side edge
  set axis [expr {$vertical ? 0 : 1}]
  set across [lsort -integer [list [lindex $rail $axis] [lindex $rail [expr {$axis + 2}]] \
    [lindex $ring $axis] [lindex $ring [expr {$axis + 2}]]]]
  set across [list [lindex $across 0] [lindex $across end]]

  # free spans along the row, clear of every other supply shape on the strap layer
  set free [list [list [expr {[lindex $along 0] + $strap_inset}] [expr {[lindex $along 1] - $strap_inset}]]]
  foreach other [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$rect eq $ring} {
          continue
        }
        set low [expr {[lindex $rect $axis] - $strap_spacing}]
        set high [expr {[lindex $rect [expr {$axis + 2}]] + $strap_spacing}]
        if {$high <= [lindex $across 0] || $low >= [lindex $across 1]} {
          continue
        }
        set low [expr {[lindex $rect [expr {1 - $axis}]] - $strap_spacing}]
        set high [expr {[lindex $rect [expr {3 - $axis}]] + $strap_spacing}]
        set remaining {}
        foreach span $free {
          lassign $span start end
          if {$high <= $start || $low >= $end} {
            lappend remaining $span
            continue
          }
          if {$low > $start} {
            lappend remaining [list $start $low]
          }
          if {$high < $end} {
            lappend remaining [list $high $end]
          }
        }
        set free $remaining
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set placed 0
  foreach span $free {
    lassign $span start end
    set length [expr {$end - $start}]
    if {$length < round(6.0 * $dbu)} {
      continue
    }
    if {$length >= 2 * $strap_width + $strap_gap} {
      set straps [list [list $start [expr {$start + $strap_width}]] [list [expr {$end - $strap_width}] $end]]
    } else {
      set middle [expr {($start + $end) / 2}]
      set half [expr {min($length, $strap_width) / 2}]
      set straps [list [list [expr {$middle - $half}] [expr {$middle + $half}]]]
    }
    foreach strap $straps {
      lassign $strap low high
      if {$vertical} {
        set box [list [lindex $across 0] $low [lindex $across 1] $high]
        set ring_part [list [lindex $ring 0] $low [lindex $ring 2] $high]
        set rail_part [list [lindex $rail 0] $low [lindex $rail 2] $high]
      } else {
        set box [list $low [lindex $across 0] $high [lindex $across 1]]
        set ring_part [list $low [lindex $ring 1] $high [lindex $ring 3]]
        set rail_part [list $low [lindex $rail 1] $high [lindex $rail 3]]
      }
      odb::dbSBox_create $swire $strap_layer {*}$box STRIPE
      if {$strap_layer ne $ring_layer} {
        incr cut_count [add_via_array $block $swire $ring_part]
      }
      if {$master eq "sg13g2_IOPadVss" && $strap_layer eq $top_metal2} {
        incr cut_count [add_via_array $block $swire $rail_part]
      }
      incr placed
    }
  }
  if {!$placed} {
    error "[$inst getName]: no room for a strap on the $side side"
  }
  incr strap_count $placed
}
puts "pad straps: $strap_count straps, $cut_count TopVia2 cuts"

# every supply pin on its net, and both rails whole
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/4_pdn.odb
status "power grid built with $strap_count pad straps, VDD and VSS pass check_power_grid"

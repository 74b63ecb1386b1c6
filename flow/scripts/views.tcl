source $::env(FLOW_DIR)/scripts/common.tcl
set views $build/views
file mkdir $views
set top $::env(TOP)

# netlist, abstract and parasitics
read_db $build/final.odb
read_slow_libs
write_verilog $views/$top.v
write_abstract_lef -bloat_occupied_layers $views/$top.lef
source $::env(FLOW_DIR)/scripts/extract.tcl
extract_like_signoff $views/parasitics
foreach corner {slow typical fast} {
  file copy -force $views/parasitics/$corner.spef $views/${top}_$corner.spef
}
status "views: netlist, LEF and SPEF written"

# pinout and bonding list, pads in order along each side
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend bond_pads [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
  }
}
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list south $y] [list north [expr {$die_y - $y}]] [list west $x] [list east [expr {$die_x - $x}]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  if {[dict exists $supplies $master]} {
    set signal [dict get $supplies $master]
  } else {
    set signal ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set signal [$bterm getName]
        }
      }
    }
  }
  # bond pad: the one nearest to the pad cell's centre
  set best ""
  set best_distance 0
  foreach {x0 y0 x1 y1} $bond_pads {
    set distance [expr {hypot(($x0 + $x1) / 2 - $x, ($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      set best_distance $distance
    }
  }
  set along [dict get {south 0 east 1 north 2 west 3} $side]
  set position [dict get [list south $x east $y north [expr {$die_x - $x}] west [expr {$die_y - $y}]] $side]
  lappend rows [list $along $position [$inst getName] $side $signal $master {*}$best]
}
set handle [open $views/pinout.csv w]
puts $handle "pad,side,order,signal,cell,bond_x_um,bond_y_um"
set order 0
set current ""
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row along position name side signal master bond_x bond_y
  if {$side ne $current} {
    set current $side
    set order 0
  }
  incr order
  puts $handle [format "%s,%s,%d,%s,%s,%.3f,%.3f" $name $side $order $signal $master $bond_x $bond_y]
}
close $handle
status "views: pinout written, [llength $rows] pads"

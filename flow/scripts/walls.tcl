# wall crossings
# The SRAM rows that stand away from the core edge wall off the engine bands, and the
# only way between the bands is the gap between the macros of a row. The placer and
# repair_design estimate a net across a wall as if it ran over the macros, so a net from
# one band into another, with its driver and loads beside the macros, was routed round
# through the gap at up to 5 times that length (4.4 ns of slew on the code memories'
# write data in route 4). Such loads get a buffer of their own in the gap's mouth, so
# that every estimated path runs through the gap, as the routed one will.
proc wall_rows {block} {
  set core [$block getCoreArea]
  set reach [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax]} {
      continue
    }
    set merged 0
    set kept {}
    foreach row $rows {
      lassign $row y0 y1 spans
      if {[$box yMin] <= $y1 + $reach && [$box yMax] >= $y0 - $reach} {
        set row [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}] [concat $spans [list [list [$box xMin] [$box xMax]]]]]
        set merged 1
      }
      lappend kept $row
    }
    if {!$merged} {
      lappend kept [list [$box yMin] [$box yMax] [list [list [$box xMin] [$box xMax]]]]
    }
    set rows $kept
  }
  # each wall as {y0 y1 gap_x0 gap_x1}, the widest free span of its row
  set walls {}
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row y0 y1 spans
    set x [$core xMin]
    set best {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span s0 s1
      if {$s0 > $x && ($best eq "" || $s0 - $x > [lindex $best 1] - [lindex $best 0])} {
        set best [list $x $s0]
      }
      set x [expr {max($x, $s1)}]
    }
    if {[$core xMax] > $x && ($best eq "" || [$core xMax] - $x > [lindex $best 1] - [lindex $best 0])} {
      set best [list $x [$core xMax]]
    }
    lappend walls [list $y0 $y1 {*}$best]
  }
  return $walls
}

proc pin_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$iterm getInst] getLocation]
}

# band below the first wall is 0; a point inside a wall's rows (in its gap) has none
proc band_of {walls y} {
  set band 0
  foreach wall $walls {
    lassign $wall y0 y1
    if {$y >= $y1} {
      incr band
    } elseif {$y > $y0} {
      return ""
    }
  }
  return $band
}

proc buffer_wall_crossings {block master_name margin_um} {
  set walls [wall_rows $block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 300 || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [pin_point $driver] driver_x driver_y
    set driver_band [band_of $walls $driver_y]
    if {$driver_band eq ""} {
      continue
    }
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_point $iterm] x y
      set band [band_of $walls $y]
      if {$band eq "" || $band == $driver_band} {
        continue
      }
      # the wall next to the load's band on the driver's side, and its gap
      set wall [lindex $walls [expr {$band > $driver_band ? $band - 1 : $band}]]
      lassign $wall y0 y1 gap0 gap1
      if {($driver_x > $gap0 && $driver_x < $gap1) || ($x > $gap0 && $x < $gap1)} {
        continue
      }
      dict lappend groups $band $iterm
    }
    if {![dict size $groups]} {
      continue
    }
    dict for {band loads} $groups {
      set wall [lindex $walls [expr {$band > $driver_band ? $band - 1 : $band}]]
      lassign $wall y0 y1 gap0 gap1
      set sum 0
      foreach load $loads {
        incr sum [lindex [pin_point $load] 0]
      }
      set x [expr {min(max($sum / [llength $loads], $gap0 + $margin), $gap1 - $margin)}]
      set y [expr {$band > $driver_band ? $y1 + $margin : $y0 - $margin}]
      set buffer [odb::dbInst_create $block $master wall_buffer_$index]
      set branch [odb::dbNet_create $block wall_net_$index]
      foreach load $loads {
        $load disconnect
        $load connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr nets
  }
  return [list $nets $index $walls]
}

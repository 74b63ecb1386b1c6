# Write data shared by several SRAMs: the code memories of the three engines take their write
# data from one net a bit, driven from the middle band, whose pins lie at the bottom edges of
# SRAMs in different rows. Route 7 routed such a net over 930 um with three SRAM pins on it,
# and sign-off read 45 A_DIN pins over the macro's 0.595 ns slew limit (0.926 ns at worst);
# a repair of the slews on the extracted wires alone left 29 after the ECO's reroute.
# Each SRAM data pin on a net that reaches more than one SRAM, or whose driver stands more
# than FAR_UM from it, gets a buffer of its own at the pin, so that the long net carries only
# buffer inputs and each pin a short wire. ECO 7c counted the SRAMs on a net while it was
# buffering them, so the last SRAM of each shared net kept its long wire, and it skipped
# the nets to one SRAM from a buffer across the macro (A_DIN[38] of engine 0's code SRAM,
# 0.79 ns, from a buffer 490 um away in the middle band): the pins are now chosen first.

# SRAM data pins over their slew limit on the extracted wires, from the timer's own report.
# ECO 7e left A_DIN[63] of engine 1's state SRAM at 0.712 ns against 0.595: one SRAM, driven
# by an sg13g2_xnor2_1 110 um away, over the limit since route 7, and repair_design, run
# first in each ECO, left it as it was.
# Route 8's sign-off read A_WEN of engine 1's code SRAM at 0.600 ns against 0.595 ns, over
# its limit on the routed wires and after both rounds in the flow's own report, which this
# list took for data pins alone: every SRAM input pin over its limit is listed now.
proc sram_data_pins_over_slew {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/A_[A-Z_]+(\[[0-9]+\])?)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      # the report prints names unescaped; the database keeps the brackets escaped
      set slash [string last / $name]
      set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        error "SRAM data pin $name over its slew limit is not in the database"
      }
      lappend pins [list [$inst getName] [string range $name [expr {$slash + 1}] end]]
    }
  }
  return $pins
}

proc buffer_shared_sram_inputs {block master_name prefix far_um {over_slew {}}} {
  set master [[ord::get_db] findMaster $master_name]
  set units [$block getDbUnitsPerMicron]
  set chosen {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      # the BIST write data, broadcast to up to eight SRAMs, met the limit in route 7
      set over [expr {[list [$inst getName] [[$iterm getMTerm] getName]] in $over_slew}]
      if {![$iterm isInputSignal] || (![string match {A_DIN*} [[$iterm getMTerm] getName]] && !$over)} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set macro_loads 0
      set distance 0
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] isBlock]} {
          incr macro_loads
        }
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] driver_x driver_y
          set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        }
      }
      if {$macro_loads >= 2 || $distance > $far_um * $units || $over} {
        lappend chosen [list $inst $iterm]
      }
    }
  }
  # a later ECO round keeps the names of the earlier one's buffers
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set first $index
  set nets [dict create]
  foreach pair $chosen {
    lassign $pair inst iterm
    set net [$iterm getNet]
    # the buffer stands just outside the macro, beside the pin; placement legalises it
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro [$inst getBBox]
    set y [expr {[$macro yMin] - 2 * $units}]
    if {[$box yMin] > ([$macro yMin] + [$macro yMax]) / 2} {
      set y [expr {[$macro yMax] + 2 * $units}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set nets [$net getName] 1
    incr index
  }
  return [list [expr {$index - $first}] [dict size $nets]]
}

# Write data shared by several SRAMs: the code memories of the three engines take their write
# data from one net a bit, driven from the middle band, whose pins lie at the bottom edges of
# SRAMs in different rows. Route 7 routed such a net over 930 um with three SRAM pins on it,
# and sign-off read 45 A_DIN pins over the macro's 0.595 ns slew limit (0.926 ns at worst);
# a repair of the slews on the extracted wires alone left 29 after the ECO's reroute.
# Each SRAM data pin on a net that reaches more than one SRAM gets a buffer of its own at the
# pin, so that the long net carries only buffer inputs and each pin a short wire.

proc buffer_shared_sram_inputs {block master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      # the BIST write data, broadcast to up to eight SRAMs, met the limit in route 7
      if {![string match {A_DIN*} $pin]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set macro_loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] isBlock]} {
          incr macro_loads
        }
      }
      if {$macro_loads < 2} {
        continue
      }
      # the buffer stands just below the pin, outside the macro; placement legalises it
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[[$inst getBBox] yMin] - 2 * [$block getDbUnitsPerMicron]}]
      if {[$box yMin] > ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} {
        set y [expr {[[$inst getBBox] yMax] + 2 * [$block getDbUnitsPerMicron]}]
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
  }
  return [list $index [dict size $nets]]
}

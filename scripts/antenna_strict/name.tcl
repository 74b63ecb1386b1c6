# names each marker of the strict antenna check by the instance under it, and the nets of
# that instance's signal pins nearest to it
# MARKERS=markers.txt MARKER_ODB=FINAL.odb openroad -no_init -exit name.tcl
# (openroad takes no argument after its script, so both come in the environment)
read_db $::env(MARKER_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(MARKERS)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^marker (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> rule ratio x y verdict]} {
    continue
  }
  set px [expr {round($x * $units)}]
  set py [expr {round($y * $units)}]
  set name "no instance"
  set pins ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
      continue
    }
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set name "[$inst getName] ([$master getName])"
    # the three signal input pins nearest to the marker
    set near {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $px) + abs(([$pin yMin] + [$pin yMax]) / 2 - $py)}]
      lappend near [list $distance "[[$iterm getMTerm] getName] ([[$iterm getNet] getName])"]
    }
    set pins [join [lmap entry [lrange [lsort -integer -index 0 $near] 0 2] {lindex $entry 1}] ", "]
    break
  }
  puts "named $rule $ratio at ($x, $y) $verdict: $name; nearest inputs $pins"
}
close $handle

# filter_spef (flow/scripts/extract.tcl): a net named is left out of the copy with all its
# lines, every other net is kept as it was, and a name that the SPEF lacks stops it.
# Run with tclsh; exits 1 on the first failed case.
source [file join [file dirname [info script]] .. .. flow scripts extract.tcl]

set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] filter_spef_test_[pid]]
file mkdir $folder
set spef [file join $folder in.spef]
set handle [open $spef w]
puts $handle {*SPEF "ieee 1481-1999"
*DESIGN "top"
*C_UNIT 1 PF

*NAME_MAP
*1 net_a
*2 bus\[0\]
*3 net_c
*4 u_cell

*D_NET *1 0.001
*CONN
*I *4:A I
*CAP
1 *4:A 0.001
*END

*D_NET *2 0.002
*CONN
*I *4:B I
*CAP
1 *4:B 0.002 *3:1 0.0005
*RES
1 *2:1 *4:B 10
*END

*D_NET *3 0.003
*CONN
*I *4:Y O
*CAP
1 *4:Y 0.003
*END
}
close $handle

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

set out [file join $folder out.spef]
set kept [filter_spef $spef $out {bus[0]}]
if {$kept != 2} {
  fail "kept $kept nets, expected 2"
}
set handle [open $out]
set text [read $handle]
close $handle
if {[string first {*D_NET *2 } $text] >= 0 || [string first {*I *4:B I} $text] >= 0} {
  fail "the named net is still in the copy"
}
if {[string first "*D_NET *1 0.001\n*CONN\n*I *4:A I\n*CAP\n1 *4:A 0.001\n*END" $text] < 0
    || [string first "*D_NET *3 0.003" $text] < 0 || [string first {*2 bus\[0\]} $text] < 0} {
  fail "a kept net or the name map was changed"
}
if {![catch {filter_spef $spef $out {net_a no_such_net}} message]} {
  fail "a name missing from the SPEF was not reported"
}
if {![string match "filter_spef: 2 nets named, 1 found*" $message]} {
  fail "unexpected message: $message"
}
file delete -force $folder
puts "filter_spef: 3 cases passed"

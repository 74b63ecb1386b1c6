yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)
set liberty $::env(LIB_SLOW)

# kit cells and macros as black boxes
read_liberty -lib $liberty
read_liberty -lib $::env(IO_LIB_SLOW)
read_liberty -lib $::env(SRAM_LIB_SLOW)

read_slang --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$::env(SOURCES)
setattr -unset init
hierarchy -check -top $top

# carry tied-off ports into the select synchronizer before mapping. Left on a
# constant reset, its set flops map to reset flops between inverters, which the
# comparison with the RTL cannot pair once the reset never acts.
opt_hier $top host_spi* synchronizer*

# generic synthesis
synth -top $top -run :fine
opt -purge
synth -top $top -run fine:check -extra-map +/choices/kogge-stone.v
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# mapping at the slow corner
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

setundef -zero
abc -script $::env(FLOW_DIR)/scripts/abc_delay.script -liberty $liberty {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

tee -o $out/synth_stat_hier.txt stat -liberty $liberty -top $top

# first stages of the synchronizers, which no scan chain may end on
tee -q -o $out/synchronizer_cells.txt select -list {synchronizer*/c:stage1*}
set handle [open $out/synchronizer_cells.txt]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $out/synchronizer_first_stages.txt w]
foreach line $lines {
  if {[regexp "^synchronizer\\\$$top\\.(\\S+)/(\\S+)\$" [string trim $line] -> path cell]} {
    puts $handle "$path.$cell"
  }
}
close $handle

flatten
opt_clean -purge
splitnets
check -assert -mapped

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

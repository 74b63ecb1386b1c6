include = "signoff/santolina_corr.limits.toml"
design = "design.json"
# drc alone takes over 20 minutes on the 2.7 mm die
patience = 4

[vars]
build = "build/santolina_corr"
# an earlier database for partial runs, such as "grt"
stage = "final"

# the kit's behavioural SRAM with a stuck cell that the bench can arm
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_model.sv"]

# A shift cycle in functional operation loads every clock-gated register in the RTL, while on
# the final netlist the same cycle shifts the chains, so this run is for the RTL alone
[[extra_bench]]
top = "santolina_corr_tb"
files = ["tb/santolina_corr_tb.sv"]
plusargs = ["+test=scan"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# supplies enter at the pad cells, which the drop analysis finds on its own
[power]
mode = "func"
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test_mode gates at both chain ends are added after global placement"

[[timing.macro_pin]]
name = ["g_engine*.u_macro/A_DOUT*"]
reason = "the kit's SRAM views give A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for 0.064 pF that no load can meet"

# The output pads' Liberty limits the pad pin to 0.66 pF (4 mA) or 2.2 pF (16 mA) and
# 1.2 ns of slew, below any board load, while their delay tables run from 1 to 10 pF.
# The pad pins are held to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pads.u_pad_east_spi_miso/pad", "u_pads.u_pad_south_jtag_tdo/pad", "u_pads.u_pad_east_irq/pad",
        "u_pads.u_pad_east_fault/pad", "u_pads.u_pad_north_scan_out_*/pad"]
reason = "a board load of 5 pF, with the pad's own 0.25 pF, lies inside the output pads' delay tables (1 to 10 pF) but over the capacitance and slew limits that their Liberty sets"

# board side of every pin: a drive of 4, and 5 pF for a short trace and one input
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the reset synchronizers and clears every flop at once, as scan test needs"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "outside SPI pins, oversampled by clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.read_pointer[3]", "u_fifo.drop_gray"]
reason = "FIFO Gray pointers; the top bit of the read pointer is that of its Gray code, so synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
reason = "FIFO words, read only once the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request", "u_tap.mbist_reload"]
reason = "MBIST level and reload flag from tck into clk_core; an Update-IR changes at most one of the two, and where jtag_trst_n clears both, the low level cuts the run whichever arrives first, so they need no common qualifier"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_toggle", "u_tap.status_taken"]
reason = "MBIST status handshake: the sender's toggle into tck and the TAP's acknowledge back into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_sent"]
reason = "MBIST status word, held from its toggle until the acknowledge has returned; the TAP loads or captures it only once the toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_clock_reset.u_core_reset_sync.q"]
modes = ["func", "bist"]
reason = "outside reset, asserted at once and released through a synchronizer in each domain; the core side's release reaches the FIFO write side through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP reset clears the TAP and its status sender directly, as IEEE 1149.1 defines it for the TAP. In Test-Logic-Reset every TAP flop's next value equals its reset value except the lowest state bit (Test-Logic-Reset to Run-Test/Idle), so a release inside the recovery window leaves one of two legal states. The sender's toggle and word keep their reset values on the first clk_core edge after the release, because the send waits for its ready flag, and its sampling stages and each synchronizer's first stage take foreign data by design"

set core_period_ns [dict get {func 7.272 bist 7.272 shift 40.0} $mode]
set async_bound_ns 14.54
set fifo_bound_ns 7.272

# clocks
create_clock -name clk_core -period $core_period_ns [get_ports clk_core]
create_clock -name fe_clk -period 30.547 [get_ports fe_clk]
create_clock -name tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
if {$mode eq "shift"} {
  # test_mode selects clk_core for the front-end flops and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional and BIST operation keep test_mode and scan_en low
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is held low outside test mode
  set_case_analysis 0 [get_ports scan_en]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# a short trace and one input, inside the output pads' delay tables (1 to 10 pF)
set_load 5.0 [all_outputs]

# SRAM read data
# The kit's SRAM Liberty gives A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for
# 0.064 pF. The limit is set here, so that these pins are held to it.
set_max_capacitance 0.064 [get_pins {g_engine*.u_macro/A_DOUT*}]

# front end
# Every port sits on a pad, so its budget counts from the clock's edge at its own pad, not
# from the registers' mean arrival.
set core [list -clock clk_core]
if {$mode eq "shift"} {
  set_input_delay {*}$core -min 0.0 [get_ports {fe_data[*] scan_en}]
  set_input_delay {*}$core -max 16.0 [get_ports {fe_data[*] scan_en}]
  set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -max 18.0 [get_ports {scan_out[*]}]
} else {
  set front_end [list -clock fe_clk]
  set_input_delay {*}$front_end -min 1.0 [get_ports {fe_data[*]}]
  set_input_delay {*}$front_end -max 11.6 [get_ports {fe_data[*]}]
}

# jtag
set tap [list -clock tck]
set_input_delay {*}$tap -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap -min 0.0 [get_ports jtag_tdo]
set_output_delay {*}$tap -max 10.0 [get_ports jtag_tdo]

# asynchronous pins
# SPI, the resets, irq and fault have no clock at the board; each passes a synchronizer
# (or is registered for the host), which must see it within two core periods, so the
# pad-to-flop wire is bounded and hold is left to the synchronizer.
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n jtag_trst_n}]
set async_outputs [get_ports {spi_miso irq fault}]
# a zero delay on the receiving clock only makes the paths timed; the bound below replaces it
set_input_delay 0.0 {*}$core [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set_input_delay 0.0 {*}$tap [get_ports jtag_trst_n]
set_output_delay 0.0 {*}$core $async_outputs
set_max_delay $async_bound_ns -ignore_clock_latency -from $async_inputs
# no hold check on the asynchronous inputs, which the synchronizers resolve
set_false_path -hold -from $async_inputs
set_max_delay $async_bound_ns -ignore_clock_latency -to $async_outputs
# no hold check on the asynchronous outputs, which the host samples without a clock from here
set_false_path -hold -to $async_outputs

# clock crossings
if {$mode ne "shift"} {
  # FIFO Gray pointers and words: one core period, so a pointer step reaches the synchronizer as a single bit
  set_max_delay $fifo_bound_ns -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk_core]
  # hold is left to the two-stage synchronizers on the pointers
  set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk_core]
  # read pointer back to the write side, bounded as above
  set_max_delay $fifo_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks fe_clk]
  # hold is left to the synchronizers on the read pointer
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks fe_clk]
}
# MBIST level, reload flag and status acknowledge into clk_core pass synchronizers: two core periods
set_max_delay $async_bound_ns -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# hold is left to those synchronizers
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# MBIST status toggle and word into tck, bounded as above
set_max_delay $async_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# the toggle passes a synchronizer, and the word holds until the acknowledge has returned
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

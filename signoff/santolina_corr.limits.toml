kind = "block"
kit = "ihp-sg13g2"

# twice the planned 30,000 instances
cells = 60000

[limits]
# 2% per rail at 1.25 times peak power; static drop scales with load
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
# asynchronous pins and crossings: two core periods
max_delay_ns = 14.54

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.272

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "fe_clk"
modes = ["func", "bist"]
period_ns = 30.547

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 50.0

[[timing.port]]
name = "fe_data*"
modes = ["func", "bist"]
input_ns = [1.0, 11.6]

[[timing.port]]
name = "fe_data*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "jtag_tms"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "jtag_tdi"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 20.0]

# tdo leaves on the falling edge and is sampled on the next rising one
[[timing.port]]
name = "jtag_tdo"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_dropped_samples"
max = 0

# outline at RTL freeze: the frozen netlist's cells and the nine SRAMs at 52% give a
# 1,995.84 um square core in a 2,704 um square die
[[goal]]
figure = "die_area_um2"
max = 7312000

kind = "block"
kit = "asap7"
cells = 164000                  # ceiling: twice the planned 82,000 instances

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407              # 1.35 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0                 # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 3.5  # every SRAM counted as active
macro_mw.fakeram7_128x64 = 3.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "lane_iteration_cycles"  # two iterations a 13.6 us symbol at 4 lanes
value = "bench_iteration_cycles * bench_lanes"
max = 36720

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 385.776 x 259.2 um, 66% starting utilization
max = 100000

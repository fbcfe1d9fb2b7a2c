# colusa_rc: limits from the specification's targets
kind = "block"
kit = "asap7"

# the requirements estimate about 50,000 instances; the first synthesis
# counted 106,685 cells at 4 samples a cycle, the smallest setting, and
# the planned size follows that count; the size check allows 1.5 times
# this ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.090

# core clock 1.0 GHz at SS in function, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets by interface, functional mode
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "cost_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0

# sustained throughput: cycles between 32x32 blocks times samples per cycle
[[goal]]
figure = "block_throughput_cycles_x_samples"
value = "bench_block_interval_cycles * bench_samples_per_cycle"
max = 1024

# sizing parameter accepted from 4 to 8 samples per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 4
max = 8

# outline at 52% starting utilization: the frozen netlist's cells (scan
# flops in, 16,359 um2), its taps (about 230 um2) and the twelve macros
# (4,334 um2) over the L's core give a core box of about 284 x 190 um and,
# snapped to rows and sites, a die box of about 55,800 um2; the bound
# leaves room for one more pair of rows and for the taps' true area
[[goal]]
figure = "die_area_um2"
max = 56300

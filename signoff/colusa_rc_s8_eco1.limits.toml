# colusa_rc_s8_eco1: limits from the specification's targets for the
# functional ECO of colusa_rc_s8 on its released layout; the same limits
# as colusa_rc_s8, since the ECO changes no target
kind = "block"
kit = "asap7"

# the requirements estimate about 50,000 instances; synthesis of the same
# RTL at 8 samples a cycle counted 176,050 cells, and the planned size
# follows that count; the size check allows 1.5 times this ceiling
cells = 180000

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

# the derivative runs at eight samples a cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 8
max = 8

# 4K60 4:4:4 with five candidates a block: 3840 x 2160 x 3 x 60 x 5
# = 7.46 G samples a second, so 7.46 samples a cycle of the 1.0 ns clock;
# a 32x32 block holds 1024 samples
[[goal]]
figure = "coded_samples_per_cycle"
value = "1024 / bench_block_interval_cycles"
min = 7.46

# outline at 52% starting utilization: the frozen netlist's cells (scan
# flops in, 26,881 um2), its taps (about 155 um2) and the twelve macros
# (4,334 um2) over the L's core give a core box of about 348 x 232 um and,
# snapped to rows and sites, a die box of about 83,400 um2; the bound
# leaves room for one more pair of rows and for the taps' true area
[[goal]]
figure = "die_area_um2"
max = 84000

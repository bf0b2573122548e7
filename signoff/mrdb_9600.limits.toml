# MRDB core, top level, speed grade 9600: the specification's limits with MR
# mode at 1.2 GHz (host 9600 MT/s, each pseudo-channel 4800 MT/s)
kind = "block"
kit = "asap7"
cells = 28000                       # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.5                   # top grid's share of the 2.5% static drop; each lane has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "mr"
macro_mw.fakeregfile_64x64 = 3.3    # per SRAM: 3 mW at 1.1 GHz, scaled to 1.2 GHz

# Clocks: MR at 1.2 GHz, 1N at 800 MHz, scan shift at 100 MHz
# The specification's setup uncertainty grows with the rate (25 ps at 800 MHz,
# 30 ps at 1.1 GHz); carried on to 1.2 GHz it gives 31.7 ps, rounded up to 32.
[[timing.clock]]
name = "core_clk_mr"
modes = ["mr"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "core_clk_1n"
modes = ["1n"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hwck_*"
modes = ["mr"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "hwck_*"
modes = ["1n"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "rck*"
modes = ["mr"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "rck*"
modes = ["1n"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["mr", "1n"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets in MR mode keep the share of the period that the
# specification gives at both rates (host 36.3%, DRAM side 35.2%, command
# 44%), rounded up to 5 ps.

# Host lane ports, north
[[timing.port]]
name = "host_*"
modes = ["mr"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "host_*"
modes = ["1n"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# DRAM-side ports, south
[[timing.port]]
name = "pc*"
modes = ["mr"]
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]

[[timing.port]]
name = "pc*"
modes = ["1n"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# Command bus, north
[[timing.port]]
name = "cmd_*"
modes = ["mr"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "cmd_*"
modes = ["1n"]
input_ns = [0.0, 0.550]

# APB, west
[[timing.port]]
name = "apb_p*"
modes = ["mr", "1n"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline: 356.4 x 142.56 um (width 2.5 x height), sized so that the cells
# and SRAMs of the frozen netlists (27,316 um2) start at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 50810

# Throughput, from the sustained workload run
[[goal]]
figure = "bench_write_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_words_per_kcycle"
min = 1000

# Latency with alignment at zero, the same count in both modes
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 16

[[goal]]
figure = "bench_max_write_latency_cycles"
max = 14

[[goal]]
figure = "read_latency_mode_spread"
value = "bench_max_read_latency_cycles - bench_min_read_latency_cycles"
max = 0

[[goal]]
figure = "write_latency_mode_spread"
value = "bench_max_write_latency_cycles - bench_min_write_latency_cycles"
max = 0

# MRDB lane partition, speed grade 9600: the specification's limits with MR
# mode at 1.2 GHz (host 9600 MT/s, each pseudo-channel 4800 MT/s)
kind = "block"
kit = "asap7"
cells = 36000                       # twice the lane estimate of 18,000

[limits]
ir_drop_pct = 1.0                   # lane's share of the 2.5% static drop; the top grid has 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks: MR at 1.2 GHz, 1N at 800 MHz, scan shift at 100 MHz
# The specification's setup uncertainty grows with the rate (25 ps at 800 MHz,
# 30 ps at 1.1 GHz); carried on to 1.2 GHz it gives 31.7 ps, rounded up to 32.
[[timing.clock]]
name = "core_clk"
modes = ["mr"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "core_clk"
modes = ["1n"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hwck"
modes = ["mr"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "hwck"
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
name = "*"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

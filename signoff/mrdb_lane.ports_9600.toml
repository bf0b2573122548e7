# Lane partition: port budgets toward the PHYs and the top, with MR mode at
# 1.2 GHz (speed grade 9600)

# Inputs captured by a strobe are timed against the strobe at the lane's pin,
# where data and strobe arrive together from the PHY and the top times them
# by the lane's view; the lane's own strobe insertion stays inside it.
[[timing.port]]
name = "host_wdata*"
modes = ["mr"]
input_ns = [0.0, 0.335]
against = "pin"

[[timing.port]]
name = "host_wdata*"
modes = ["1n"]
input_ns = [0.0, 0.480]
against = "pin"

[[timing.port]]
name = "host_*"
modes = ["mr"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "host_*"
modes = ["1n"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "pc*_rdata*"
modes = ["mr"]
input_ns = [0.0, 0.465]
against = "pin"

[[timing.port]]
name = "pc*_rdata*"
modes = ["1n"]
input_ns = [0.0, 0.610]
against = "pin"

[[timing.port]]
name = "pc*_wdata*"
modes = ["mr"]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "pc*_wdata*"
modes = ["1n"]
output_ns = [0.0, 0.610]

# SRAM read data through the top's selects, with no register in the top. It
# comes no earlier than the macro's clock to output less its derate, so the
# SDC counts it from 100 ps.
[[timing.port]]
name = "rd_slice*"
modes = ["mr"]
input_ns = [0.100, 0.700]

[[timing.port]]
name = "rd_slice*"
modes = ["1n"]
input_ns = [0.100, 0.996]

[[timing.port]]
name = "pc*_wr_slice*"
modes = ["mr"]
input_ns = [0.100, 0.700]

[[timing.port]]
name = "pc*_wr_slice*"
modes = ["1n"]
input_ns = [0.100, 0.996]

# Reset and mode, each from one top register to all eight lanes
[[timing.port]]
name = "core_rst_n"
modes = ["mr"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "core_rst_n"
modes = ["1n"]
input_ns = [0.0, 0.746]

[[timing.port]]
name = "mode_mr"
modes = ["mr"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "mode_mr"
modes = ["1n"]
input_ns = [0.0, 0.746]

# Other top interface ports, registered on both sides
[[timing.port]]
name = "*"
modes = ["mr"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "*"
modes = ["1n"]
input_ns = [0.0, 0.846]
output_ns = [0.0, 0.846]

[[timing.port]]
name = "rd_slice*"
modes = ["shift"]
input_ns = [0.100, 3.5]

[[timing.port]]
name = "pc*_wr_slice*"
modes = ["shift"]
input_ns = [0.100, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Chain inputs held against 40 ps early, for the top's tree skew
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.040, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

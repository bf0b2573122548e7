# Lane partition: modes, macros, port budgets, crossings and scan, shared by
# release 1.0 and the ECO

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_lane_mr.sdc"]

[[mode]]
name = "1n"
sdc = ["constraints/mrdb_lane_1n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrdb_lane_shift.sdc"]

# The top's RTL in the lane's bench holds the SRAMs.
[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

# Port budgets toward the PHYs and the top
# Inputs captured by a strobe are timed against the strobe at the lane's pin,
# where data and strobe arrive together from the PHY and the top times them
# by the lane's view; the lane's own strobe insertion stays inside it.
[[timing.port]]
name = "host_wdata*"
modes = ["mr"]
input_ns = [0.0, 0.360]
against = "pin"

[[timing.port]]
name = "host_wdata*"
modes = ["1n"]
input_ns = [0.0, 0.480]
against = "pin"

[[timing.port]]
name = "host_*"
modes = ["mr"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "host_*"
modes = ["1n"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "pc*_rdata*"
modes = ["mr"]
input_ns = [0.0, 0.490]
against = "pin"

[[timing.port]]
name = "pc*_rdata*"
modes = ["1n"]
input_ns = [0.0, 0.610]
against = "pin"

[[timing.port]]
name = "pc*_wdata*"
modes = ["mr"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "pc*_wdata*"
modes = ["1n"]
output_ns = [0.0, 0.610]

# SRAM read data through the top's selects, with no register in the top
[[timing.port]]
name = "rd_slice*"
modes = ["mr"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "rd_slice*"
modes = ["1n"]
input_ns = [0.0, 0.996]

[[timing.port]]
name = "pc*_wr_slice*"
modes = ["mr"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "pc*_wr_slice*"
modes = ["1n"]
input_ns = [0.0, 0.996]

# Reset and mode, each from one top register to all eight lanes
[[timing.port]]
name = "core_rst_n"
modes = ["mr"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "core_rst_n"
modes = ["1n"]
input_ns = [0.0, 0.746]

[[timing.port]]
name = "mode_mr"
modes = ["mr"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "mode_mr"
modes = ["1n"]
input_ns = [0.0, 0.746]

# Other top interface ports, registered on both sides
[[timing.port]]
name = "*"
modes = ["mr"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["1n"]
input_ns = [0.0, 0.846]
output_ns = [0.0, 0.846]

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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*"]
reason = "Gray write pointer of each capture FIFO, two flops in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.write_pointer[0]*"]
to = ["u_fifo_*.u_sync_falling.u_stage"]
reason = "lowest write pointer bit of each capture FIFO, sampled on the falling core_clk edge and retimed by two rising flops"

[[crossing]]
scheme = "qualified"
from = ["*entries*"]
reason = "capture FIFO words, read only once the synchronized pointer has passed them"

# core_rst_n comes from a core_clk register in the top and is timed against
# core_clk, so only its paths into the strobe domains cross.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_fifo_*.u_reset_sync.*"]
modes = ["mr", "1n"]
reason = "core reset, released in each strobe domain by its own synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test strap that selects scan_clk at the strobe muxes, constant in every mode"

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join flops of different clock trees in one scan chain"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[7]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the lane window is word addressed, and no lane register has data bits 7 or 11 to 15"

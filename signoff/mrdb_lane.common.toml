# Lane partition: macro models, crossings and scan, shared by every release
# and speed grade

# The top's RTL in the lane's bench holds the SRAMs.
[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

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

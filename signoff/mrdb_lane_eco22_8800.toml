# Lane partition, release 2.2: the centring ECO on release 2.0's routed lane, held to the
# specification's 1.1 GHz limits
include = ["signoff/mrdb_lane.limits.toml", "signoff/mrdb_lane.ports_8800.toml", "signoff/mrdb_lane.common.toml"]
design = "designs/mrdb_lane_eco22_8800.json"

[files]
synth = "build/mrdb_lane_eco22/synth/mrdb_lane.v"
def = "build/mrdb_lane_eco22/final/mrdb_lane.def"
gds = "build/mrdb_lane_eco22/final/mrdb_lane.gds"

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_lane_mr_9600_at_8800.sdc"]

[[mode]]
name = "1n"
sdc = ["constraints/mrdb_lane_1n_9600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrdb_lane_shift_9600.sdc"]

[frozen]
start = "build/mrdb_lane_9600/final/mrdb_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the old cones of the capture FIFOs' window registers, which the new cones replace (the list is the stage's own, in eco/reports/eco.txt), and adds each FIFO's five new flops (started, drift, steady, stood) on the core clock leaf of their own FIFO"
except = [
  "_16052_",
  "_16053_",
  "_16054_",
  "_16055_",
  "_16056_",
  "_16057_",
  "_16058_",
  "_16059_",
  "_16060_",
  "_23079_",
  "_23080_",
  "_23081_",
  "_23082_",
  "_23083_",
  "_23084_",
  "_23085_",
  "_23086_",
  "_23087_",
  "_23088_",
  "_23089_",
  "_23090_",
  "_23091_",
  "_23092_",
  "_23093_",
  "_23094_",
  "_23095_",
  "_23096_",
  "_23097_",
  "_23098_",
  "_23099_",
  "_23100_",
  "_23101_",
  "_23102_",
  "_23103_",
  "_23104_",
  "_23105_",
  "_23106_",
  "_23107_",
  "_23108_",
  "_23109_",
  "_23110_",
  "_23111_",
  "_23112_",
  "_23113_",
  "_23114_",
  "_23115_",
  "_23116_",
  "_23117_",
  "_23118_",
  "_23119_",
  "_23120_",
  "_23121_",
  "_23122_",
  "_23123_",
  "_23124_",
  "_23125_",
  "_23126_",
  "_23127_",
  "_23128_",
  "_23129_",
  "_23130_",
  "_23131_",
  "_23132_",
  "_23133_",
  "_23134_",
  "_23135_",
  "_23136_",
  "_23137_",
  "_23138_",
  "_23139_",
  "_23140_",
  "_23141_",
  "_23142_",
  "_23143_",
  "_23144_",
  "_23145_",
  "_23146_",
  "_23147_",
  "_23148_",
  "_23149_",
  "_23150_",
  "_23151_",
  "_23152_",
  "_23153_",
  "_23154_",
  "_23155_",
  "_23156_",
  "_23157_",
  "_23158_",
  "_23195_",
  "_23196_",
  "_23197_",
  "_23198_",
  "_23199_",
  "_23200_",
  "_23201_",
  "_23202_",
  "_23203_",
  "_23204_",
  "_23205_",
  "_23209_",
  "_23210_",
  "_23211_",
  "_23212_",
  "_23213_",
  "_23214_",
  "_23215_",
  "_23419_",
  "_23420_",
  "_23421_",
  "_23422_",
  "_23423_",
  "_23424_",
  "_23425_",
  "_23426_",
  "_23427_",
  "_23428_",
  "_23429_",
  "_23430_",
  "rebuffer727",
  "u_fifo_hwck.drift[0]$_SDFFE_PP0P_",
  "u_fifo_hwck.drift[1]$_SDFFE_PP0P_",
  "u_fifo_hwck.started$_SDFFE_PP0P_",
  "u_fifo_hwck.steady$_SDFFE_PP1P_",
  "u_fifo_hwck.stood$_SDFF_PP0_",
  "u_fifo_rck0.drift[0]$_SDFFE_PP0P_",
  "u_fifo_rck0.drift[1]$_SDFFE_PP0P_",
  "u_fifo_rck0.started$_SDFFE_PP0P_",
  "u_fifo_rck0.steady$_SDFFE_PP1P_",
  "u_fifo_rck0.stood$_SDFF_PP0_",
  "u_fifo_rck1.drift[0]$_SDFFE_PP0P_",
  "u_fifo_rck1.drift[1]$_SDFFE_PP0P_",
  "u_fifo_rck1.started$_SDFFE_PP0P_",
  "u_fifo_rck1.steady$_SDFFE_PP1P_",
  "u_fifo_rck1.stood$_SDFF_PP0_"
]

# Targets of the ECO
# The patch stays the size that synthesis gives the new cones with a few
# repair buffers, and no release cell changes its size. At 1.1 GHz the new
# window cones read core_rst_n from its input buffer, whose broadcast budget
# binds, and the stage took the flow's worst setup from 28.1 to 20.2 ps, so
# the lane keeps at least 15 of the 31.8 ps that release 2.0 signed off with.
# Fifteen flops and their cones add little power to release 2.0's 7.32 mW.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "power_mw"
max = 7.4

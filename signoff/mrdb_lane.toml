# Lane partition, hardened once and placed eight times
include = ["signoff/mrdb_lane.limits.toml", "signoff/mrdb_lane.ports_8800.toml", "signoff/mrdb_lane.common.toml"]
design = "designs/mrdb_lane.json"

[files]
synth = "build/mrdb_lane/synth/mrdb_lane.v"
def = "build/mrdb_lane/final/mrdb_lane.def"
gds = "build/mrdb_lane/final/mrdb_lane.gds"

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_lane_mr.sdc"]

[[mode]]
name = "1n"
sdc = ["constraints/mrdb_lane_1n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrdb_lane_shift.sdc"]

# Lane partition, hardened once and placed eight times
include = ["signoff/mrdb_lane.limits.toml", "signoff/mrdb_lane.common.toml"]
design = "designs/mrdb_lane.json"

[files]
synth = "build/mrdb_lane/synth/mrdb_lane.v"
def = "build/mrdb_lane/final/mrdb_lane.def"
gds = "build/mrdb_lane/final/mrdb_lane.gds"

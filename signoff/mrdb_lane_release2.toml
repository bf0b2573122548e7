# Lane partition, release 2.0 held to the specification's 1.1 GHz limits
include = ["signoff/mrdb_lane.limits.toml", "signoff/mrdb_lane.ports_8800.toml", "signoff/mrdb_lane.common.toml"]
design = "designs/mrdb_lane_eco.json"

[files]
synth = "build/mrdb_lane_9600/synth/mrdb_lane.v"
def = "build/mrdb_lane_9600/final/mrdb_lane.def"
gds = "build/mrdb_lane_9600/final/mrdb_lane.gds"

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_lane_mr_9600_at_8800.sdc"]

[[mode]]
name = "1n"
sdc = ["constraints/mrdb_lane_1n_9600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrdb_lane_shift_9600.sdc"]

# The new layout keeps release 1.1's outline, pins and pin order, so that
# chip integration swaps the views and keeps its floorplan.
[frozen]
start = "build/mrdb_lane_eco/final/mrdb_lane.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout of release 1.1's function on the same lane slot"

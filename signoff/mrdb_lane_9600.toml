# Lane partition, release 2.0 at speed grade 9600 (MR mode at 1.2 GHz)
include = ["signoff/mrdb_lane_9600.limits.toml", "signoff/mrdb_lane.ports_9600.toml", "signoff/mrdb_lane.common.toml"]
design = "designs/mrdb_lane_9600.json"

[files]
synth = "build/mrdb_lane_9600/synth/mrdb_lane.v"
def = "build/mrdb_lane_9600/final/mrdb_lane.def"
gds = "build/mrdb_lane_9600/final/mrdb_lane.gds"

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_lane_mr_9600.sdc"]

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

# The grade's constraints are written by constraints/grade.tcl.
[[rebuilt]]
committed = "constraints/*_9600*.sdc"
built = "build/constraints/grade_9600/*_9600*.sdc"

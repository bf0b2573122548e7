# Lane partition, release 1.1: the PRBS checkers' ECO on the routed release 1.0 lane
include = ["signoff/mrdb_lane.limits.toml", "signoff/mrdb_lane.ports_8800.toml", "signoff/mrdb_lane.common.toml"]
design = "designs/mrdb_lane_eco.json"

[files]
synth = "build/mrdb_lane_eco/synth/mrdb_lane.v"
def = "build/mrdb_lane_eco/final/mrdb_lane.def"
gds = "build/mrdb_lane_eco/final/mrdb_lane.gds"

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_lane_mr.sdc"]

[[mode]]
name = "1n"
sdc = ["constraints/mrdb_lane_1n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrdb_lane_shift.sdc"]

[frozen]
start = "build/mrdb_lane/final/mrdb_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the old cones of the PRBS checkers' error flags, which the new cones replace; the list is the stage's own (eco/reports/removed.txt)"
except = [
  "_14969_",
  "_14974_",
  "_14975_",
  "_22981_",
  "_22982_",
  "_22983_",
  "_22984_",
  "_22985_",
  "_22986_",
  "_22987_",
  "_22988_",
  "_22989_",
  "_22990_",
  "_22991_",
  "_22992_",
  "_22993_",
  "_22994_",
  "_22995_",
  "_22996_",
  "_22997_",
  "_22998_",
  "_22999_",
  "_23000_",
  "_23001_",
  "_23002_",
  "_23003_",
  "_23004_",
  "_23005_",
  "_23006_",
  "_23007_",
  "_23008_",
  "_23009_",
  "_23010_",
  "_23011_",
  "_23012_",
  "_23013_",
  "_23014_",
  "_23015_",
  "_23016_",
  "_23017_",
  "_23018_",
  "_23019_",
  "_23020_",
  "_23021_",
  "_23022_",
  "_23023_",
  "_23024_",
  "_23025_",
  "_23026_",
  "_23027_",
  "_23028_",
  "_23029_",
  "_23030_",
  "_23031_",
  "_23032_",
  "_23033_",
  "_23034_",
  "_23035_",
  "_23036_",
  "_23037_",
  "_23038_",
  "_23039_",
  "_23040_",
  "_23041_",
  "_23042_",
  "_23043_",
  "_23044_",
  "_23045_",
  "_23046_",
  "_23047_"
]

# Targets of the ECO
# The patch stays the size that synthesis gives the new cones, no release
# cell changes its size, and the lane keeps at least 30 of the 42.5 ps of
# setup slack that release 1.0 signed off with.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "power_mw"
max = 8.6

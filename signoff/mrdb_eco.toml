# MRDB core, release 1.1: the release 1.0 top with the ECO lane
include = ["signoff/mrdb.limits.toml", "signoff/mrdb.common.toml"]
design = "designs/mrdb_eco.json"
# The layout is read flat with eight routed lanes, some 120,000 cells.
patience = 2

# The ECO lane's views
[vars]
lane_views = "build/mrdb_lane_eco/final"

[files]
synth = "build/mrdb/synth/mrdb.v"
def = "build/mrdb_eco/final/mrdb.def"
gds = "build/mrdb_eco/final/mrdb.gds"

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_mr.sdc"]

[[mode]]
name = "1n"
sdc = ["constraints/mrdb_1n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrdb_shift.sdc"]

# SRAM: the kit's LEF, our model, and for power and IR a copy of the kit's
# view without internal power, written by constraints/sram_power_view.tcl.
[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]
lib = { typical = "build/constraints/fakeregfile_64x64.lib" }

[[macro]]
name = "mrdb_lane"
lef = "$lane_views/mrdb_lane.lef"
gds = "$lane_views/mrdb_lane.gds"
lib = { slow = "$lane_views/mrdb_lane_ss.lib", typical = "$lane_views/mrdb_lane_tt.lib", fast = "$lane_views/mrdb_lane_ff.lib" }
report = "build/signoff/mrdb_lane_eco/report.json"

# The ECO changes no top cell, wire or pin: the top keeps the release's
# layout whole, and only the lane's own layout inside it is new. Sign-off
# refuses a start layout whose content equals the final one ("frozen.start
# is the final layout itself") and cannot read the release database's
# schema, so the table starts from the release's netlist, and the ECO stage
# checks that the top's DEF is the release's byte for byte.
[frozen]
start = "build/mrdb/final/mrdb.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the top is release 1.0's; the ECO is inside the lane"

# Targets of the ECO at the top: nothing of the top changes, and its slack
# stays that of release 1.0 within the record's 2%.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

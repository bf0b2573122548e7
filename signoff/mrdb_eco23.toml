# MRDB core, release 2.3: release 2.0's top with the write line ECO lane (MR mode at 1.2 GHz)
include = ["signoff/mrdb_9600.limits.toml", "signoff/mrdb.common.toml"]
design = "designs/mrdb_eco23.json"
# The layout is read flat with eight routed lanes, some 120,000 cells.
patience = 2

# The ECO lane's views
[vars]
lane_views = "build/mrdb_lane_eco23/final"

[files]
synth = "build/mrdb_9600/synth/mrdb.v"
def = "build/mrdb_eco23/final/mrdb.def"
gds = "build/mrdb_eco23/final/mrdb.gds"

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_mr_9600.sdc"]

[[mode]]
name = "1n"
sdc = ["constraints/mrdb_1n_9600.sdc"]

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
report = "build/signoff/mrdb_lane_eco23/report.json"

# The ECO changes no top cell, wire or pin, and only the lane's layout
# inside the top is new. Sign-off refuses a start layout equal to the final
# one, so the table starts from release 2.0's netlist, and make
# check-eco23-top compares the top's DEF with release 2.0's byte for byte.
[frozen]
start = "build/mrdb_9600/final/mrdb.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the top is release 2.0's; the ECO is inside the lane"

# The grade's constraints are written by constraints/grade.tcl.
[[rebuilt]]
committed = "constraints/*_9600*.sdc"
built = "build/constraints/grade_9600/*_9600*.sdc"

# Targets of the ECO at the top: nothing of the top changes, and its setup
# slack stays within 2% of release 2.0's 37.1 ps.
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
min = 0.036

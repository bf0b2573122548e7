# MRDB core, release 2.0 at speed grade 9600 (MR mode at 1.2 GHz)
include = ["signoff/mrdb_9600.limits.toml", "signoff/mrdb.common.toml"]
design = "designs/mrdb_9600.json"
# The layout is read flat with eight routed lanes, some 120,000 cells.
patience = 2

# The lane's views of release 2.0
[vars]
lane_views = "build/mrdb_lane_9600/final"

[files]
synth = "build/mrdb_9600/synth/mrdb.v"
def = "build/mrdb_9600/final/mrdb.def"
gds = "build/mrdb_9600/final/mrdb.gds"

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
report = "build/signoff/mrdb_lane_9600/report.json"

# The new layout keeps release 1.1's die, pins and pin order, so that chip
# integration swaps the views and keeps its floorplan.
[frozen]
start = "build/mrdb_eco/final/mrdb.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout of release 1.1's function on the same die"

# The grade's constraints are written by constraints/grade.tcl.
[[rebuilt]]
committed = "constraints/*_9600*.sdc"
built = "build/constraints/grade_9600/*_9600*.sdc"

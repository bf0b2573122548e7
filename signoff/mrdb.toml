# MRDB core, top level with the eight hardened lanes
include = ["signoff/mrdb.limits.toml", "signoff/mrdb.common.toml"]
design = "design.json"
# The layout is read flat with eight routed lanes, some 120,000 cells.
patience = 2

# The lane's views, as its flow writes them once it is routed
[vars]
lane_views = "build/mrdb_lane/final"

[files]
synth = "build/mrdb/synth/mrdb.v"
def = "build/mrdb/final/mrdb.def"
gds = "build/mrdb/final/mrdb.gds"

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

# Top routing and fill
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

set ::clock_tree_built 1
load_top_stage cts
add_top_modes
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_ROOT)/route/reports
file mkdir $reports

# Global route
# Signals may use M2 to M7, and M7 also carries the grid's straps. M8 and
# M9 stay for the supply. Some 780 nets cross the band at the SRAM next to
# the centre on either side, where only M6 and the 6 um above the SRAM run
# east to west, so the route is let through with that overflow and the
# report names the edges.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route

# Detailed route
# The time limit bounds a route that cannot close over the SRAM columns.
detailed_route -output_drc $reports/route_drc.rpt {*}$::env(FLOW_TOP_ROUTE_TIME_LIMIT) $route_time_limit -verbose 1
check_antennas

# Fill
# Spacers alone, since decap placed after routing could break spacing to
# the wires above it.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage route

# Parasitics for the ECO, extracted once the database is written because
# extraction drops the router's patches. Faults that the router left are
# counted and passed over, so that the ECO still gets its wires' figures.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(FLOW_TOP_EXTRACT_FAULTS)
write_spef $::env(FLOW_ROOT)/route/$block.spef
report_corners route

# Lane routing, fill and the final database
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl

set ::clock_tree_built 1
load_stage_corners cts {SS FF}
add_timing_mode shift $::env(FLOW_SHIFT_SDC) {SS FF}
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_ROOT)/route/reports
file mkdir $reports

# Global route
global_route -congestion_report_file $reports/congestion.rpt -verbose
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
report_stage_timing route

# Antennas
# The kit's LEF has no antenna rules, so this only confirms that.
check_antennas

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas

# Fill
# Every row is filled around the taps, with spacers alone. Decap cells placed
# after routing could break spacing to the wires above them.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage route

# Final views
# The database and DEF are written before extraction, which would drop the
# router's patches.
save_stage final

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_ROOT)/final/$block.spef
read_spef $::env(FLOW_ROOT)/final/$block.spef
report_stage_timing final
report_clock_tree final

# Lane placement and its timing at the slow corner
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl

load_stage scan
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Port buffers
# Every port that switches gets a buffer of its own, so the top sees one
# pin load and one drive at each. Constant ports and clocks are left out.
buffer_ports -inputs -outputs

# The test inputs are held by case analysis in every mode, so buffer_ports
# passes them by. They get their port buffers by hand.
foreach name {scan_en scan_mode} {
  insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${name}_port -net_name ${name}_port
}

# Electrical repair
# This also builds the buffer tree of scan_en, which reaches every scan flop.
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose
optimize_mirroring

# Timing
estimate_parasitics -placement
report_stage_timing place
report_net_fanout place scan_en
save_stage place

# Checks for CI
check_stage place

# Congestion estimate
# A global route of the placed cells, kept out of the saved database.
tee -file $::env(FLOW_ROOT)/place/reports/congestion.txt {global_route -allow_congestion -verbose}

# Top ECO on the routed database: the last setup and hold misses, rerouted in place
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

set ::clock_tree_built 1
load_top_stage route
add_top_modes
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set db_block [ord::get_db_block]
set reports $::env(FLOW_ROOT)/eco/reports
file mkdir $reports

# Timing on the routed wires
# The parasitics come from the routing stage's extraction, because an
# extraction here would drop the router's patches before the reroute.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_ROOT)/route/$block.spef
}
report_corners route

# Cells as routed
set before [dict create]
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Touched nets
# Every net on a cell that is new, resized or moved loses its wires, so
# that the router joins its pins afresh.
set touched [dict create]
set changed 0
foreach inst [$db_block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to reroute"
global_route -end_incremental

# Detailed route and fill
detailed_route -output_drc $reports/route_drc.rpt {*}$::env(FLOW_TOP_ROUTE_TIME_LIMIT) $eco_route_time_limit -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before the extraction, which would drop
# the router's patches.
save_stage eco
save_stage final

# Timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(FLOW_TOP_EXTRACT_FAULTS)
report_corners eco
report_clock_skew -digits 1 > $reports/clock_skew.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt

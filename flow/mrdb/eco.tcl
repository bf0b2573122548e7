# Top ECO on the routed database: the last setup and hold misses, rerouted in place
#
# It runs four times. The first round starts from the route with the
# flow's own extraction. Each later one starts from the round before, with
# sign-off's extraction of it, because the flow's extraction reads the long
# band wires far lighter: pc1_rdata[15] into lane 1 arrives at 438 ps in the
# flow's view and at 660 ps in sign-off's, which missed setup by 28 ps.
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

set from $::env(FLOW_ECO_FROM)
set stage $::env(FLOW_ECO_STAGE)
set ::clock_tree_built 1
load_top_stage $from
add_top_modes
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set db_block [ord::get_db_block]
set reports $::env(FLOW_ROOT)/$stage/reports
file mkdir $reports

# Timing on the routed wires
# The parasitics come from an extraction of the stage before, because an
# extraction here would drop the router's patches before the reroute.
foreach corner {SS FF} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_ECO_SPEF)]
}
report_corners $from

# Cells as routed
set before [dict create]
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# A closing round (FLOW_ECO_CLOSING) mends only what misses: setup short of
# the plain margin and hold below zero, with no design repair. Rounds that
# also sharpened edges into the lanes and padded hold to the flow's margin
# changed 12 to 21 cells each time, even when every path met its margin, so
# they never came to rest.
set closing [info exists ::env(FLOW_ECO_CLOSING)]
remove_fillers
global_route -start_incremental
if {!$closing} {
  repair_design
}
# The second round keeps a wider margin, because rerouting the nets that it
# touches moves their neighbours' delays too: the round that mended
# pc1_rdata[15] (-28 ps) left an SRAM read into lane 0 at -22 ps.
set margin [expr {[info exists ::env(FLOW_ECO_WIDE)] ? $signoff_eco_setup_margin : $setup_margin}]
repair_timing -setup -setup_margin $margin
repair_timing -hold -hold_margin [expr {$closing ? 0 : $hold_margin}]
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
save_stage $stage

# Timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(FLOW_TOP_EXTRACT_FAULTS)
report_corners $stage
report_clock_skew -digits 1 > $reports/clock_skew.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt

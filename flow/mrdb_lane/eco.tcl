# Lane ECO: timing repair on the routed lane, then a local reroute
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl

set ::clock_tree_built 1
load_stage_corners route {SS FF}
add_timing_mode shift $::env(FLOW_SHIFT_SDC) {SS FF}
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(FLOW_ROOT)/final/$block.spef
set reports $::env(FLOW_ROOT)/eco/reports
file mkdir $reports
report_stage_timing eco_start

# Master, place and nets of every cell
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Repair
# Only new and resized cells may move: the rest is locked around the
# legalization and freed again after it.
remove_fillers
set before [cell_states]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [cell_states]

# Wires of every net whose pins changed or moved
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend touched {*}[lindex $state 3]
    if {[dict exists $before $name]} {
      lappend touched {*}[lindex [dict get $before $name] 3]
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend touched {*}[lindex $state 3]
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, $rerouted nets to route again"
global_route -end_incremental

# Detailed route and fill
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco
save_stage final

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_ROOT)/final/$block.spef
read_spef $::env(FLOW_ROOT)/final/$block.spef
report_stage_timing eco
report_clock_tree eco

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

# First synchronizer stages
# Hold repair in shift mode buffers the rising first stages of the Gray bits,
# but never the falling stage of bit 0, which captures half a scan period
# later. That stage also hangs on the inverter that drives the pointer logic,
# five to seven loads with slow edges. Bit 0 then reaches it up to 50 ps ahead
# of the Gray bits at SS, where the estimate's error bound allows 15 ps. So
# each falling stage gets an inverter of its own on the pointer flop's QN, as
# the Gray stages have, and then buffers of the kind that hold repair uses
# while each one lowers the skew.
set skew_inverter INVx1_ASAP7_75t_R
set skew_buffer BUFx2_ASAP7_75t_R

proc late_arrival {strobe pin sense} {
  set path [lindex [find_timing_paths -from [get_clocks $strobe] -${sense}_to $pin -path_delay max -corner SS] 0]
  if {$path eq ""} {
    error "no path from $strobe to [get_full_name $pin]"
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

# Largest late difference over the transitions that one strobe edge makes,
# bit 0's sense first, then the Gray bit and its sense
proc first_stage_skew {fifo strobe} {
  set stage [get_pins $fifo.u_sync_falling.u_stage/D]
  set skew 0.0
  foreach {bit_sense bit gray_sense} {rise 0 rise rise 0 fall fall 1 rise fall 1 fall fall 2 rise fall 2 fall} {
    set gray [get_pins "$fifo.g_sync\\\[$bit\\\].u_sync.g_clear.u_first/D"]
    set difference [expr {[late_arrival $strobe $stage $bit_sense] - [late_arrival $strobe $gray $gray_sense]}]
    if {abs($difference) > abs($skew)} {
      set skew $difference
    }
  }
  return $skew
}

set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
foreach {fifo strobe} {u_fifo_hwck hwck u_fifo_rck0 rck0 u_fifo_rck1 rck1} {
  set before [first_stage_skew $fifo $strobe]

  # Own inverter
  set stage [$layout findInst $fifo.u_sync_falling.u_stage]
  set flop [lindex [get_cells "$fifo.write_pointer\\\[0\\\]*"] 0]
  set pointer [[$layout findInst [get_full_name $flop]] findITerm QN]
  set inverter [odb::dbInst_create $layout [[ord::get_db] findMaster $skew_inverter] ${fifo}_skew_inverter]
  [$inverter findITerm A] connect [$pointer getNet]
  set output [odb::dbNet_create $layout ${fifo}_skew_bit0]
  [$inverter findITerm Y] connect $output
  [$stage findITerm D] disconnect
  [$stage findITerm D] connect $output
  lassign [$stage getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  estimate_parasitics -global_routing
  set skew [first_stage_skew $fifo $strobe]

  # Buffers while they help
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffers 0
  while {$buffers < 4} {
    set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $fifo.u_sync_falling.u_stage/D] \
      -location $location -buffer_name ${fifo}_skew -net_name ${fifo}_skew]
    estimate_parasitics -global_routing
    set next [first_stage_skew $fifo $strobe]
    if {abs($next) >= abs($skew)} {
      remove_buffers [get_cells [get_full_name $buffer]]
      estimate_parasitics -global_routing
      break
    }
    set skew $next
    incr buffers
  }
  puts [format "%s: first-stage skew %.1f ps, %.1f ps with its own inverter and %d buffers (late, SS)" \
    $fifo $before $skew $buffers]
}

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

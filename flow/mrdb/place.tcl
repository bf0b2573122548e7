# Top placement around the fixed lanes and SRAMs, and its timing at the slow corner
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

load_stage scan
lane_flop_budgets
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)

# Core mux output path
# Its NAND2x2 stages are matched for rise and fall, so no repair may resize
# or buffer them.
set matched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core_mux.u_clock_or.*} [$inst getName]] || [string match {u_core_mux.u_scan_mux.*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr matched
  }
}
if {$matched == 0} {
  error "no cell of the core mux's output path found"
}
puts "core mux output path: $matched cells kept as drawn"

# Global placement
# The band is sparse, so a low target density spreads the logic along it
# toward the lanes it serves instead of packing it at the centre.
global_placement -timing_driven -density $band_density

# Port buffers
# Every port that switches gets a buffer of its own. The host ports' buffers
# land in the north strip, between each pin and the lane pin below it.
buffer_ports -inputs -outputs

# The test inputs are held by case analysis, and clock ports are passed by,
# so these get their buffers by hand. A host strobe's buffer is also the
# root of its net, which has one sink, the lane pin below.
foreach name {scan_en scan_mode} {
  insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${name}_port -net_name ${name}_port
}
foreach name [concat {apb_clk scan_clk} [lmap lane {0 1 2 3 4 5 6 7} { string cat hwck_$lane }]] {
  insert_buffer -net $name -buffer_cell $clock_port_buffer -buffer_name ${name}_port -net_name ${name}_port
}

# PLL port buffers
# They stand at the head of the core mux's matched path, so repair must
# not resize them either.
foreach name {core_clk_mr core_clk_1n} {
  insert_buffer -net $name -buffer_cell $pll_port_buffer -buffer_name ${name}_port -net_name ${name}_port
  set buffer [[lindex [[[ord::get_db_block] findNet $name] getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ne $pll_port_buffer} {
    error "$name meets [$buffer getName], not its port buffer"
  }
  $buffer setDoNotTouch 1
}

# Electrical repair
# This also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design

# Timing repair, before the tree
repair_timing -setup

# Legal placement
detailed_placement
check_placement -verbose
optimize_mirroring

# Timing
estimate_parasitics -placement
report_stage_timing place
save_stage place

# Checks for CI
check_stage place

# Paths that decide the milestone
set reports $::env(FLOW_ROOT)/place/reports
report_checks -path_delay max -through [get_pins -of_objects [get_cells -hierarchical *u_macro*] -filter "direction == output"] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/sram_read_paths.txt
report_checks -path_delay max -to [get_pins u_lane*/rd_slice*] -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/rd_slice_paths.txt
report_checks -path_delay max -to [get_pins {u_lane*/pc0_wr_slice* u_lane*/pc1_wr_slice*}] -group_path_count 8 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/wr_slice_paths.txt
report_checks -path_delay max -path_group core_clk_mr -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/internal_paths.txt
report_design_area

# Congestion estimate
# A global route of the placed cells, kept out of the saved database.
tee -file $reports/congestion.txt {global_route -allow_congestion -verbose}

# Lane clock trees, then timing and hold repair at the slow and fast corners
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl

load_stage_corners place {SS FF}
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)

# Synchronizer flops in LVT at speed grade 9600
# The RVT flop resolves with a time constant of about 24 ps at SS (17 ps for
# rising data), which leaves a Gray synchronizer of a parked strobe an MTBF
# of hours at 1.2 GHz; the LVT flop's 14 ps gives thousands of years. Both
# flavours have the same layout and pins (tests/cases/tau measures them).
if {$::env(FLOW_GRADE) eq "9600"} {
  set synchronizer_flop [lindex [get_lib_cells */DFFASRHQNx1_ASAP7_75t_L] 0]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "DFFASRHQNx1_ASAP7_75t_R"} {
      replace_cell [$inst getName] $synchronizer_flop
      incr swapped
    }
  }
  puts "cts: $swapped synchronizer flops made LVT"
}
estimate_parasitics -placement

# Trees
# One call builds core_clk and the three strobe trees behind their muxes.
# The alignment-line clock gates stay on the core register tree, so their
# eight flops each are balanced with the rest of core_clk. Without a bound
# on skew the tree builder spends skew on timing.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$::env(FLOW_CTS_SKEW_BOUND) $clock_max_skew

# scan_clk only reaches the three strobe muxes, and with so few sinks the
# tree builder leaves it bare, which reads as no tree at all. One buffer
# after the port gives it one.
insert_buffer -net scan_clk -buffer_cell $clock_port_buffer -buffer_name scan_clk_root -net_name scan_clk_root

# Constraints again
# The port budgets count from the mean clock arrival, which only exists
# once the tree is built.
# Shift mode joins here, so that hold repair also covers the scan ports.
set ::clock_tree_built 1
load_timing mr
add_timing_mode shift $::env(FLOW_SHIFT_SDC) {SS FF}
estimate_parasitics -placement
report_clock_tree cts

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
optimize_mirroring

# Timing
estimate_parasitics -placement
report_stage_timing cts
report_net_fanout cts scan_en
save_stage cts

# Top clock trees, then timing and hold repair at the slow and fast corners
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

load_top_stage place
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set db_block [ord::get_db_block]
set reports $::env(FLOW_ROOT)/cts/reports
file mkdir $reports

proc output_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "$name drives no net"
}

# SRAM clock pins off the tree
# Left on, the tree builder gives the SRAMs a macro tree of their own that
# arrives well ahead of the registers. They are hung on the register tree
# once it stands.
set core_root [output_net $core_mux_output]
set sram_pins {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $core_root} {
      error "[$inst getName]/$pin is not on the core clock root net"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Lane scan clocks off the tree
# A lane's scan_clk pin feeds its strobe muxes, which pass it only in shift
# mode, through a gate that scan_mode opens. The tree builder would balance
# the gate as a sink with no insertion of its own, some 200 ps after the
# lane's core_clk pin, whose view carries the lane's tree. The gate joins its
# lane's core_clk leaf net once the tree stands, so that both pins arrive
# together but for the gate's delay, which the lane's shift constraints
# allow for.
set lane_scan_pins {}
foreach lane {0 1 2 3 4 5 6 7} {
  set iterm [[$db_block findInst [format $lane_scan_gate_format $lane]] findITerm A]
  if {[$iterm getNet] ne $core_root} {
    error "[format $lane_scan_gate_format $lane]/A is not on the core clock root net"
  }
  $iterm disconnect
  lappend lane_scan_pins $lane $iterm
}

# Trees
# One core tree behind the root mux serves both rate modes. Each strobe runs
# from its PHY pin straight to its lane. The read strobes cross the band and
# are listed for the buffering of long wires. A host strobe pin sits right
# above its lane's pin, and the lanes leave no row there, so a buffer would
# stand in the band 110 um away. Those nets stay a bare wire.
estimate_parasitics -placement
set clock_nets [list [$core_root getName] [[output_net $apb_mux_output] getName]]
foreach lane {0 1 2 3 4 5 6 7} {
  foreach strobe {rck0 rck1} {
    lappend clock_nets [[port_net ${strobe}_$lane] getName]
  }
}
clock_tree_synthesis -clk_nets $clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$::env(FLOW_TOP_SKEW_BOUND) $clock_max_skew

# SRAMs onto the register tree
# Each SRAM gets a buffer of its own beside its clock pins (50 fF, more than
# a leaf can drive from afar), fed from the net that feeds the leaf buffer
# nearest to it. The SRAM then arrives with the flops of that leaf.
set leaves {}
foreach net [$db_block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0 && [string match BUF* [[$driver getMaster] getName]] &&
      [clock_root $net] eq $core_mux_output} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}
if {[llength $leaves] == 0} {
  error "no leaf net of the core tree found"
}
set sram_buffer [[ord::get_db] findMaster $clock_sram_buffer]
foreach sram [lsort -unique [lmap iterm $sram_pins { $iterm getInst }]] {
  set name [$sram getName]
  lassign [[$sram findITerm [lindex $sram_clock_pins 0]] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set branch [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $db_block $sram_buffer clkbuf_sram_[regsub -all {\.} $name _]]
  set net [odb::dbNet_create $db_block clknet_sram_[regsub -all {\.} $name _]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach pin $sram_clock_pins {
    [$sram findITerm $pin] connect $net
  }
  $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 1.5]}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock buffer on %s beside %s, %.1f um away" $name [$branch getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect

# Lane scan clock gates onto the core_clk leaf nets
foreach {lane iterm} $lane_scan_pins {
  set core_net [[[$db_block findInst u_lane$lane] findITerm core_clk] getNet]
  $iterm connect $core_net
  puts "[[$iterm getInst] getName]/A on [$core_net getName]"
}

# APB tree in shift mode
# In shift mode the core flops get scan_clk through the core mux and its
# tree, some 600 ps after the port, while the APB mux took it straight from
# the port. Its scan input now taps the core leaf nearest to it, which
# carries scan_clk in shift mode, so the APB flops arrive with the core
# flops. In the functional modes scan_mode masks that input.
set apb_mux [$db_block findInst $apb_mux_output]
set apb_scan_pin [$apb_mux findITerm $apb_mux_scan_pin]
lassign [$apb_mux getLocation] x y
set best ""
set best_distance 1e18
foreach leaf $leaves {
  lassign $leaf driver leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  if {$distance < $best_distance} {
    set best $driver
    set best_distance $distance
  }
}
set tap_net [[$best findITerm Y] getNet]
$apb_scan_pin disconnect
$apb_scan_pin connect $tap_net
puts [format "APB mux scan input on %s, %.1f um away" [$tap_net getName] [ord::dbu_to_microns $best_distance]]

# Constraints again
# The port budgets count from the mean clock arrival, which only exists
# once the tree is built.
set ::clock_tree_built 1
load_timing mr
lane_flop_budgets
add_top_modes
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/clock_skew.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/clock_latency_flat.txt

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
report_corners cts
save_stage cts
check_stage cts

# Lane scan: flops swapped for scan flops, then chains stitched by location
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl

load_stage floorplan
set db_block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_en [port_net scan_en]

# Swap flops
# The kit's scan flop keeps D, CLK and QN of the plain flop and adds SE and
# SI, so each flop is rebuilt under its own name on the same nets. The kit
# has no scan flop with an asynchronous reset, so the synchronizers stay out
# of the chains and no chain can end on one.
set swapped 0
foreach inst [$db_block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $db_block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped"

# First placement, for the chain order
global_placement -density [expr {$utilization + 0.1}]

# Chains by clock tree
# Flops are grouped by the root of their clock (a port or a clock mux, seen
# through buffers and clock gates). Each group gets chains of its own where
# the ports allow. Otherwise the groups are laid end to end and cut into
# chains of equal length, and lockup latches join the groups.
set flops {}
foreach inst [$db_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [clock_root [[$inst findITerm CLK] getNet]] $x $y]
  }
}
set chain_ports [llength [expand_bus scan_in]]
if {[llength $flops] > $chain_ports * $chain_limit} {
  error "[llength $flops] flops do not fit in $chain_ports chains of $chain_limit"
}

set groups [dict create]
foreach flop $flops {
  dict lappend groups [lindex $flop 1] $flop
}
set needed 0
dict for {root members} $groups {
  incr needed [expr {int(ceil(double([llength $members]) / $chain_limit))}]
  puts "clock root $root: [llength $members] flops"
}

# Order along a serpentine over the lane
set band [expr {5.0 * [$db_block getDbUnitsPerMicron]}]
set sequences {}
dict for {root members} $groups {
  set ordered {}
  foreach flop $members {
    lassign $flop inst root x y
    set row [expr {int($y / $band)}]
    lappend ordered [list $inst $root [expr {$row % 2 ? -$x : $x}] $row]
  }
  lappend sequences [lsort -integer -index 3 [lsort -integer -index 2 $ordered]]
}
if {$needed <= $chain_ports} {
  set shares [chain_shares $groups $chain_ports $chain_limit]
  set counts [dict values $shares]
} else {
  set sequences [list [concat {*}[lsort -command compare_length $sequences]]]
  set counts [list $chain_ports]
}

# Cut each sequence into chains of equal length
set chains {}
foreach sequence $sequences count $counts {
  set length [expr {int(ceil(double([llength $sequence]) / $count))}]
  for {set i 0} {$i < [llength $sequence]} {incr i $length} {
    lappend chains [lrange $sequence $i [expr {$i + $length - 1}]]
  }
}

# Stitch
# QN feeds the next SI, so every chain inverts at each flop. A lockup latch,
# open while its clock is low, joins flops of two clock trees.
file mkdir $::env(FLOW_ROOT)/scan/reports
set report [open $::env(FLOW_ROOT)/scan/reports/chains.tsv w]
puts $report "chain\tflops\tlockup_latches\troots\tfirst\tlast"
set lockups 0
set index 0
foreach chain $chains {
  set previous ""
  set previous_root ""
  set roots {}
  set chain_lockups 0
  set source [port_net scan_in\[$index\]]
  foreach flop $chain {
    lassign $flop inst root
    if {$previous ne "" && $root ne $previous_root} {
      set source [insert_lockup $previous $source $lockups]
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $inst
    set previous_root $root
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
    }
  }
  connect_output scan_out\[$index\] $source
  puts $report [format "%d\t%d\t%d\t%s\t%s\t%s" $index [llength $chain] $chain_lockups [join $roots ,] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr index
}
close $report
puts "chains: $index, lockup latches: $lockups"

save_stage scan

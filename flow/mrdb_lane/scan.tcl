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
global_placement -density $place_density

# Chains by clock tree
# Flops are grouped by the root of their clock (a port or a clock mux, seen
# through buffers and clock gates). Every chain begins and ends on the
# largest group, the core clock, as the other ports of the lane do. Each
# smaller group lies inside one chain, between two lockup latches, so that a
# chain only crosses between the core clock and one strobe, which the
# constraints bound both ways.
set flops {}
foreach inst [$db_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [clock_root [[$inst findITerm CLK] getNet]] $x $y]
  }
}
set chain_ports [llength [expand_bus scan_in]]
set length [expr {int(ceil(double([llength $flops]) / $chain_ports))}]
if {$length > $chain_limit} {
  error "[llength $flops] flops do not fit in $chain_ports chains of $chain_limit"
}

set groups [dict create]
foreach flop $flops {
  dict lappend groups [lindex $flop 1] $flop
}

# Order along a serpentine over the lane
set band [expr {5.0 * [$db_block getDbUnitsPerMicron]}]
set sequences {}
dict for {root members} $groups {
  puts "clock root $root: [llength $members] flops"
  set ordered {}
  foreach flop $members {
    lassign $flop inst root x y
    set row [expr {int($y / $band)}]
    lappend ordered [list $inst $root [expr {$row % 2 ? -$x : $x}] $row]
  }
  lappend sequences [lsort -integer -index 3 [lsort -integer -index 2 $ordered]]
}
set sequences [lsort -decreasing -command compare_length $sequences]
set core [lindex $sequences 0]

# Pieces of the smaller groups, each wrapped in core flops
set chains {}
set position 0
foreach sequence [lrange $sequences 1 end] {
  set piece_limit [expr {$length - 2}]
  for {set i 0} {$i < [llength $sequence]} {incr i $piece_limit} {
    set piece [lrange $sequence $i [expr {$i + $piece_limit - 1}]]
    set wrap [expr {$length - [llength $piece]}]
    set half [expr {$wrap / 2}]
    lappend chains [concat [lrange $core $position [expr {$position + $half - 1}]] $piece \
      [lrange $core [expr {$position + $half}] [expr {$position + $wrap - 1}]]]
    incr position $wrap
  }
}

# The rest of the core flops in chains of equal length
set rest [lrange $core $position end]
set left [expr {$chain_ports - [llength $chains]}]
if {$left < 1 && [llength $rest] > 0} {
  error "the clock groups take every chain and leave [llength $rest] core flops"
}
set rest_length [expr {int(ceil(double([llength $rest]) / max($left, 1)))}]
for {set i 0} {$i < [llength $rest]} {incr i $rest_length} {
  lappend chains [lrange $rest $i [expr {$i + $rest_length - 1}]]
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

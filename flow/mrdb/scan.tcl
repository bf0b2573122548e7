# Top scan: flops swapped for scan flops, then the top's chains stitched by location
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

load_stage floorplan
set_thread_count $::env(FLOW_THREADS)
set db_block [ord::get_db_block]
set db [ord::get_db]
set scan_en [port_net scan_en]

# Swap flops
# Synchronizer flops have an asynchronous reset and no scan twin, so they
# stay out of the chains.
set swapped 0
foreach inst [$db_block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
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
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan flops: $swapped"
global_connect

# First placement, for the chain order
global_placement -density $band_density

# Chains
# The top owns scan_in[7:0] and scan_out[7:0]. The other bits pass
# straight to the lanes' own chains.
set chain_ports 8
set flops {}
foreach inst [$db_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [clock_root [[$inst findITerm CLK] getNet]] $x $y]
  }
}
set groups [dict create]
foreach flop $flops {
  dict lappend groups [lindex $flop 1] $flop
}
set shares [chain_shares $groups $chain_ports $chain_limit]
dict for {root members} $groups {
  puts "clock root $root: [llength $members] flops in [dict get $shares $root] chains"
}

# Order along a serpentine over the band, then cut into chains of equal length
set band [expr {5.0 * [$db_block getDbUnitsPerMicron]}]
set chains {}
dict for {root members} $groups {
  set ordered {}
  foreach flop $members {
    lassign $flop inst root x y
    set row [expr {int($y / $band)}]
    lappend ordered [list $inst $root [expr {$row % 2 ? -$x : $x}] $row]
  }
  set ordered [lsort -integer -index 3 [lsort -integer -index 2 $ordered]]
  set count [dict get $shares $root]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set i 0} {$i < [llength $ordered]} {incr i $length} {
    lappend chains [lrange $ordered $i [expr {$i + $length - 1}]]
  }
}

# Stitch
# QN feeds the next SI. A lockup latch joins flops of two clock trees.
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
      set source [insert_lockup $previous $source top_$lockups]
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $inst
    set previous_root $root
    if {$root ni $roots} {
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
global_connect

save_stage scan

# Lead of the SRAM clock pins over each lane's mean core clock arrival, flat

set limit 70.0
set run [expr {[info exists ::env(CHECK_RUN)] ? $::env(CHECK_RUN) : $::env(CHECK_MODE)}]
set item sram-lead-$run-$::env(CHECK_CORNER)
set passed 0
set failed 0

proc finish {} {
  upvar #0 passed passed failed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc fail {message} {
  upvar #0 failed failed item item
  puts "FAIL  $item: $message"
  incr failed
  finish
}

# Flat design
# Arrivals need the trees, so clocks are always propagated here. Without
# the extraction of both levels the trees would be timed without their
# wires, so a missing file fails.
set ::env(CHECK_CLOCKS) propagated
foreach level {TOP LANE} {
  set spef $::env(CHECK_${level}_SPEF)
  if {$spef eq "" || ![file readable $spef]} {
    fail "parasitics of the [string tolower $level] '$spef' not found"
  }
}
if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  fail "design not read: $message"
}

# Annotation of the clock nets
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match " *" $line] && [llength [set pin [get_pins -quiet $name]]] == 1 && [sta::is_clock $pin]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "clock nets without parasitics: [llength $bare], first at [lindex $bare 0]"
}

# Arrival of the rising edge, midway between early and late as sign-off's
# mean arrival takes it
proc rising_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] \
    || abs($early) > 1e10 || abs($late) > 1e10} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc reached_by {clock pin} {
  expr {$clock in [lmap found [get_property $pin clocks] { get_name $found }]}
}

set clock [dict get {mr core_clk_mr 1n core_clk_1n} $::env(CHECK_MODE)]

# Lane means
# The lane's constraints count the SRAM data from the mean arrival at its
# registers. As the SDC helper does in the layout flow, the mean takes the
# edge-triggered registers of the clock's rising edge, without clock gates.
set lanes {}
foreach lane {0 1 2 3 4 5 6 7} {
  dict set lanes u_lane$lane {}
}
set missing {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_lane[0-7])/} $name -> lane] || ![reached_by $clock $pin]} {
    continue
  }
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} {
    lappend missing $name
    continue
  }
  dict lappend lanes $lane $arrival
}
if {[llength $missing] > 0} {
  fail "lane registers without an arrival: [llength $missing], first [lindex $missing 0]"
}
set latest ""
dict for {lane arrivals} $lanes {
  if {[llength $arrivals] == 0} {
    fail "no register of $lane is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $lane $mean
  puts [format "INFO  %s: %d registers, mean arrival %.2f ps (%.1f to %.1f ps)" $lane [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {$latest eq "" || $mean > [dict get $means $latest]} {
    set latest $lane
  }
}

# SRAM clock pins
# Every SRAM drives its slice into all eight lanes, so its lead counts from
# the latest lane mean. Its read and write clocks share one net, and the
# earlier pin is taken.
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs, not 8"
}
set worst ""
foreach sram $srams {
  set name [get_full_name $sram]
  set pins [get_pins -of_objects $sram -filter "name == rclk || name == wclk"]
  if {[llength $pins] != 2} {
    fail "$name has [llength $pins] clock pins, not 2"
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [rising_arrival $pin]
    if {$arrival eq "" || ![reached_by $clock $pin]} {
      fail "[get_full_name $pin] has no arrival of $clock"
    }
    lappend arrivals $arrival
  }
  set arrival [tcl::mathfunc::min {*}$arrivals]
  set lead [expr {[dict get $means $latest] - $arrival}]
  puts [format "INFO  %s: clock pins at %.2f ps, lead %.1f ps over %s" $name $arrival $lead $latest]
  if {$worst eq "" || $lead > [lindex $worst 0]} {
    set worst [list $lead $name]
  }
}

lassign $worst lead name
set ok [expr {$lead <= $limit}]
puts [format "%s  %s: 8 SRAMs, worst lead %.1f ps (%s over the mean of %s), limit %.0f ps" \
  [expr {$ok ? "PASS" : "FAIL"}] $item $lead $name $latest $limit]
incr [expr {$ok ? "passed" : "failed"}]
finish

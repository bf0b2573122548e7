# Shortest high and low phase at the SRAM and clock-gate clock pins of the
# flat top, one mode and one corner

# The phases come from the propagated trees, so clocks are always propagated here.
set ::env(CHECK_CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

set run [expr {[info exists ::env(CHECK_RUN)] ? $::env(CHECK_RUN) : $::env(CHECK_MODE)}]
# The SRAM's view gives no pulse width, so its clock pins are held to this
# share of their clock's period (see Project checks, section Pulse width).
set sram_share [expr {[info exists ::env(CHECK_SRAM_SHARE)] ? $::env(CHECK_SRAM_SHARE) : 0.48}]
set passed 0
set failed 0

proc item {ok text} {
  upvar #0 passed passed failed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  incr [expr {$ok ? "passed" : "failed"}]
}

# Pins
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
set sram_pins [get_pins -of_objects $srams -filter "name == rclk || name == wclk"]
set gate_pins [dict create top {}]
foreach lane {0 1 2 3 4 5 6 7} {
  dict set gate_pins u_lane$lane {}
}
set gate_names [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $gate -filter "name == CLK"]
  set level [expr {[regexp {^(u_lane[0-7])/} [get_full_name $gate] -> lane] ? $lane : "top"}]
  dict lappend gate_pins $level $pin
  dict set gate_names [get_full_name $pin] $level
}

# Required widths of the Liberty
# The timer evaluates each cell's min_pulse_width table at the pin's slew. Its
# own widths pair a late opening edge with an early closing one, so they are
# kept for information only.
if {[info exists ::env(CHECK_PULSE_REPORT)]} {
  set report $::env(CHECK_PULSE_REPORT)
} else {
  close [file tempfile report]
}
report_check_types -min_pulse_width -max_count 10000000 -digits 2 -no_line_splits > $report
set required [dict create]
set timer_worst ""
set kept {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin sense width actual slack]} {
    continue
  }
  dict set required $pin $sense $width
  if {[dict exists $gate_names $pin]} {
    lappend kept $line
    if {$timer_worst eq "" || $slack < [lindex $timer_worst 0]} {
      set timer_worst [list $slack $pin $sense $actual $width]
    }
  }
}
close $file

# The report keeps the clock gates' rows alone.
set file [open $report w]
puts $file [join $kept "\n"]
close $file

# Phases at one pin
# Each edge is taken late against late and early against early, as at the
# mux output, since both edges of a phase pass the same cells within a cycle.
# The fall arrival counts from the falling edge at the PLL pin, so the high
# phase is the fall less the rise, taken modulo the period for a pin behind
# an inverter. Returns {clock period high low} or an error message.
proc phases {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set period [get_property $clock period]
  set highs {}
  foreach delay {max min} {
    set rise [get_property $pin arrival_${delay}_rise]
    set fall [get_property $pin arrival_${delay}_fall]
    if {$rise eq "" || $fall eq "" || abs($rise) > 1e10 || abs($fall) > 1e10} {
      return "[get_full_name $pin] has no $delay arrival of both edges"
    }
    set high [expr {fmod($fall - $rise, $period)}]
    lappend highs [expr {$high < 0 ? $high + $period : $high}]
  }
  set high [tcl::mathfunc::min {*}$highs]
  set low [expr {$period - [tcl::mathfunc::max {*}$highs]}]
  return [list [get_name $clock] $period $high $low]
}

# SRAM clock pins
set problems {}
set shortest ""
set bound ""
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set result [phases $pin]
  if {[llength $result] != 4} {
    lappend problems $result
    continue
  }
  lassign $result clock period high low
  set pin_bound [expr {$sram_share * $period}]
  puts [format "INFO  %s: %s, high %.1f ps, low %.1f ps" $name $clock $high $low]
  foreach {sense phase} [list high $high low $low] {
    if {$shortest eq "" || $phase - $pin_bound < [lindex $shortest 0] - $bound} {
      set shortest [list $phase $sense $name]
      set bound $pin_bound
      set bound_period $period
    }
  }
}
if {[llength $sram_pins] != 16} {
  lappend problems "[llength $sram_pins] SRAM clock pins, not 16"
}
if {[llength $problems] > 0 || $shortest eq ""} {
  item 0 "pulse-sram-$run-$corner: [join [lsort -unique $problems] {; }]"
} else {
  lassign $shortest phase sense name
  item [expr {$phase >= $bound}] [format "pulse-sram-%s-%s: %d pins, shortest phase %.1f ps (%s at %s), bound %.1f ps (%.0f%% of %.0f ps)" \
    $run $corner [llength $sram_pins] $phase $sense $name $bound [expr {100 * $sram_share}] $bound_period]
}

# Clock-gate clock pins against their Liberty widths
dict for {level pins} $gate_pins {
  set problems {}
  set margin ""
  set shortest [dict create high "" low ""]
  foreach pin $pins {
    set name [get_full_name $pin]
    set result [phases $pin]
    if {[llength $result] != 4} {
      lappend problems $result
      continue
    }
    lassign $result clock period high low
    foreach {sense phase} [list high $high low $low] {
      if {![dict exists $required $name $sense]} {
        lappend problems "no $sense width of the Liberty at $name"
        continue
      }
      set width [dict get $required $name $sense]
      if {$margin eq "" || $phase - $width < [lindex $margin 0]} {
        set margin [list [expr {$phase - $width}] $sense $name $phase $width]
      }
      set least [dict get $shortest $sense]
      if {$least eq "" || $phase < $least} {
        dict set shortest $sense $phase
      }
    }
  }
  if {[llength $pins] == 0} {
    lappend problems "no clock gate"
  }
  if {[llength $problems] > 0} {
    set shown [lrange [lsort -unique $problems] 0 4]
    item 0 "pulse-gates-$level-$run-$corner: [llength $problems] problems, [join $shown {; }]"
    continue
  }
  lassign $margin least sense name phase width
  item [expr {$least >= 0}] [format "pulse-gates-%s-%s-%s: %d pins, shortest high %.1f ps, low %.1f ps; least margin %.1f ps at %s (%s %.1f ps against %.1f ps)" \
    $level $run $corner [llength $pins] [dict get $shortest high] [dict get $shortest low] $least $name $sense $phase $width]
}

if {$timer_worst ne ""} {
  lassign $timer_worst slack pin sense actual width
  puts [format "INFO  timer's own pulse check, late opening and early closing edge: least slack %.1f ps at %s (%s %.1f ps against %.1f ps)" \
    $slack $pin $sense $actual $width]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

# Insertion and skew of the core clock from the mux output, and of every strobe
# from its port, flat across the lanes

# Insertion and skew need the tree, so clocks are always propagated here.
set ::env(CHECK_CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

set core_limit {600 100}
set strobe_limit {350 80}
set passed 0
set failed 0

# Arrival of the clock's rising edge at a register's clock pin. The falling
# stages of the capture FIFOs are clocked through an inverter, so there the
# rising edge arrives as the pin's fall, and the pin's rise comes half a
# period later.
proc active_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || $fall < -1e20} {
    return $rise
  }
  return [expr {min($rise, $fall)}]
}

# Registers that a clock reaches with case analysis applied. all_registers
# also lists those behind a mux input that a constant select closes.
proc clocked_by {clock pins} {
  set clocked {}
  foreach pin $pins {
    if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] $clock] >= 0} {
      lappend clocked $pin
    }
  }
  return $clocked
}

proc judge {name pins origin limits} {
  upvar passed passed failed failed
  lassign $limits insertion_limit skew_limit
  set arrivals {}
  foreach pin $pins {
    set arrival [active_arrival $pin]
    if {$arrival ne "" && $arrival > -1e20} {
      lappend arrivals [expr {$arrival - $origin}]
    }
  }
  if {[llength $arrivals] == 0 || [llength $arrivals] != [llength $pins]} {
    puts "FAIL  $name: [llength $arrivals] of [llength $pins] clock pins have an arrival"
    incr failed
    return
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
  puts [format "%s  %s: %d pins, insertion %.1f to %.1f ps (limit %d), skew %.1f ps (limit %d)" \
    [expr {$ok ? "PASS" : "FAIL"}] $name [llength $arrivals] $earliest $latest $insertion_limit $skew $skew_limit]
  incr [expr {$ok ? "passed" : "failed"}]
}

# Core clock
# Insertion counts from the mux output pin. The branch synchronizers inside
# the mux sit ahead of it on the PLL clocks and are left out.
set mode $::env(CHECK_MODE)
set run [expr {[info exists ::env(CHECK_RUN)] ? $::env(CHECK_RUN) : $mode}]
set core_clock [dict get {mr core_clk_mr 1n core_clk_1n} $mode]
set mux_output [get_pins u_core_mux.u_scan_mux.u_mux/Y]
set origin [get_property $mux_output arrival_max_rise]
set sinks {}
foreach pin [clocked_by $core_clock [all_registers -clock $core_clock -edge_triggered -clock_pins]] {
  if {![string match u_core_mux.* [get_full_name $pin]]} {
    lappend sinks $pin
  }
}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
  lappend sinks {*}[get_pins -of_objects $sram -filter "name == rclk || name == wclk"]
}
judge core-clock-$run-$corner $sinks $origin $core_limit

# Strobes
foreach lane {0 1 2 3 4 5 6 7} {
  foreach strobe {hwck rck0 rck1} {
    set clock ${strobe}_$lane
    set origin [get_property [get_ports $clock] arrival_max_rise]
    judge $clock-$run-$corner [clocked_by $clock [all_registers -clock $clock -edge_triggered -clock_pins]] $origin \
      $strobe_limit
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

# Skew between the write pointer's lowest bit and its Gray bits at their
# first synchronizer stages, for each capture FIFO of the routed lane

set platform $::env(CHECK_PLATFORM)
set corner $::env(CHECK_CORNER)
set limit [expr {[info exists ::env(CHECK_SKEW_LIMIT)] ? $::env(CHECK_SKEW_LIMIT) : 15.0}]
# At TT the figures are only reported.
set judged [expr {!([info exists ::env(CHECK_SKEW_INFO)] && $::env(CHECK_SKEW_INFO))}]
set passed 0
set failed 0

proc fail {message} {
  upvar #0 failed failed
  puts "FAIL  $message"
  incr failed
}

proc finish {} {
  upvar #0 passed passed failed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Lane at one corner
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_verilog $::env(CHECK_LANE_NETLIST)
link_design mrdb_lane

set spef $::env(CHECK_LANE_SPEF)
if {[catch {read_spef $spef} message]} {
  fail "first-stage-skew-$corner: parasitics $spef not read: $message"
  finish
}
# Clocks are ideal on a placed lane, which has no trees yet.
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
read_sdc $::env(CHECK_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "INFO  corner $corner, $clocks clocks, parasitics $spef, limit $limit ps"

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[string match " *" $line]} {
    lappend unannotated [string trim $line]
  }
}

# Pairs of transitions
# A strobe edge moves bit 0 of the pointer and exactly one Gray bit. Gray bit
# 0 rises or falls while bit 0 rises, and bits 1 and 2 while it falls. Each pair is
# the two sampler inputs that one strobe edge moves, so these six are judged
# and the senses that never meet are left out. Late is taken against late and
# early against early, because both inputs come from one strobe edge in one
# corner; a late arrival against an early one would count the 5% derate of
# about 250 ps of clock and data, some 25 ps, as skew.
set pairs {{rise 0 rise} {rise 0 fall} {fall 1 rise} {fall 1 fall} {fall 2 rise} {fall 2 fall}}

foreach {fifo strobe} {u_fifo_hwck hwck u_fifo_rck0 rck0 u_fifo_rck1 rck1} {
  set item first-stage-skew-$fifo-$corner

  # First stages
  set stages {}
  foreach bit {0 1 2} {
    lappend stages gray$bit "$fifo.g_sync\\\[$bit\\\].u_sync.g_clear.u_first/D"
  }
  lappend stages falling "$fifo.u_sync_falling.u_stage/D"

  # Arrivals from the strobe
  set problems {}
  set arrivals [dict create]
  foreach {stage name} $stages {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend problems "no pin $name"
      continue
    }
    set paths [find_timing_paths -to $pin -path_delay min_max -unconstrained]
    if {[llength $paths] == 0} {
      lappend problems "no path to $name"
      continue
    }
    foreach path $paths {
      set clock [get_property $path startpoint_clock]
      if {$clock eq "" || [get_name $clock] ne $strobe} {
        lappend problems "$name is reached from [expr {$clock eq "" ? "no clock" : [get_name $clock]}], not $strobe"
      }
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "output" && [get_full_name $point_pin] in $unannotated} {
          lappend problems "net of [get_full_name $point_pin] has no parasitics"
        }
      }
    }
    set line [format "INFO  %s %-7s %s:" $fifo $stage [get_full_name $pin]]
    foreach delay {max min} {
      foreach sense {rise fall} {
        set arrival [get_property $pin arrival_${delay}_$sense]
        if {$arrival eq "" || abs($arrival) > 1e10} {
          lappend problems "$name has no $delay $sense arrival"
          set arrival NaN
        } else {
          dict set arrivals $stage $delay $sense $arrival
        }
        append line [format " %s %s %s" $delay $sense [expr {$arrival eq "NaN" ? "none" : [format %.1f $arrival]}]]
      }
    }
    puts $line
  }
  if {[llength $problems] > 0} {
    fail "$item: [join [lsort -unique $problems] {; }]"
    continue
  }

  # Skew of each pair, late and early
  set skew 0.0
  set worst ""
  foreach pair $pairs {
    lassign $pair falling_sense bit gray_sense
    foreach delay {max min} {
      set difference [expr {[dict get $arrivals falling $delay $falling_sense] - [dict get $arrivals gray$bit $delay $gray_sense]}]
      if {abs($difference) >= abs($skew)} {
        set skew $difference
        set worst "bit 0 $falling_sense against Gray bit $bit $gray_sense, [dict get {max late min early} $delay]"
      }
    }
  }
  set ok [expr {abs($skew) <= $limit}]
  set verdict [expr {!$judged ? "INFO" : $ok ? "PASS" : "FAIL"}]
  puts [format "%s  %s: skew %.1f ps (%s), limit %.0f ps" $verdict $item $skew $worst $limit]
  if {$judged} {
    incr [expr {$ok ? "passed" : "failed"}]
  }

  # Inverter in the falling stage's clock
  set inverter $fifo.u_sync_falling.u_clock_inverter
  set inverter_delay [expr {[get_property [get_pins $inverter/Y] arrival_max_rise] - [get_property [get_pins $inverter/A] arrival_max_fall]}]
  puts [format "INFO  %s clock inverter %.1f ps late" $fifo $inverter_delay]
}

finish

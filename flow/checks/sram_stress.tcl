# SRAM macro at a fraction of its delay, sourced by flat_timing.tcl

set sram_scale $::env(CHECK_SRAM_SCALE)
set sram_item_run [expr {[info exists ::env(CHECK_RUN)] ? $::env(CHECK_RUN) : $::env(CHECK_MODE)}]
set sram_earliest 100.0
set sram_path_cap 16

proc sram_item {kind ok message} {
  upvar #0 passed passed failed failed sram_item_run run
  puts [format "%s  sram-%s-%s-%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $kind $run $::env(CHECK_CORNER) $message]
  incr [expr {$ok ? "passed" : "failed"}]
}

# Stops the run with one failed item and the closing count
proc sram_stop {kind message} {
  upvar #0 passed passed failed failed
  if {![info exists passed]} {
    set passed 0
    set failed 0
  }
  sram_item $kind 0 $message
  puts "$passed passed, $failed failed"
  exit 1
}

# Inputs
# The run's figures mean nothing without the wires of both levels, so a
# missing file fails here rather than in the reader.
if {![string is double -strict $sram_scale] || $sram_scale <= 0 || $sram_scale > 1} {
  sram_stop scale "scale '$sram_scale' is not in (0, 1]"
}
foreach level {TOP LANE} {
  set spef $::env(CHECK_${level}_SPEF)
  if {$spef eq "" || ![file readable $spef]} {
    sram_stop parasitics "parasitics of the [string tolower $level] '$spef' not found"
  }
}
if {$::env(CHECK_CLOCKS) ne "propagated"} {
  sram_stop clocks "clocks are $::env(CHECK_CLOCKS), the run needs the trees"
}
set sram_clocks {mr core_clk_mr 1n core_clk_1n shift scan_clk}
if {![dict exists $sram_clocks $::env(CHECK_MODE)]} {
  sram_stop mode "mode $::env(CHECK_MODE) has no core clock"
}

proc sram_macros {} {
  get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *
}

# Early clock to data of each macro, from the arrivals at rclk and rdata_out[0]
proc sram_delays {} {
  set delays {}
  foreach sram [sram_macros] {
    set clock_pin [get_pins -of_objects $sram -filter "name == rclk"]
    set data_pin [get_pins -of_objects $sram -filter "name == rdata_out\[0\]"]
    set clock [get_property $clock_pin arrival_min_rise]
    set data [tcl::mathfunc::min [get_property $data_pin arrival_min_rise] [get_property $data_pin arrival_min_fall]]
    if {![string is double -strict $clock] || ![string is double -strict $data] || abs($data) > 1e10} {
      sram_stop scale "[get_full_name $sram] has no early arrival at rclk and rdata_out\[0\]"
    }
    dict set delays [get_full_name $sram] [expr {$data - $clock}]
  }
  return $delays
}

# Macro derate
# An instance's derate replaces its library cell's, so the SDC's 10% on the
# typical-only view gives way on these eight instances. The view's delay is
# measured first with a derate of 1, and the scaled delay must follow it,
# because a derate that the timer passed over would leave a run that proves
# nothing. Setup and hold checks of the macro keep the view's values.
proc sram_derate {} {
  global sram_scale
  set srams [sram_macros]
  if {[llength $srams] != 8} {
    sram_stop scale "[llength $srams] SRAMs, not 8"
  }
  foreach early_late {-early -late} {
    set_timing_derate -cell_delay $early_late 1.0 $srams
  }
  set view [sram_delays]
  foreach early_late {-early -late} {
    set_timing_derate -cell_delay $early_late $sram_scale $srams
  }
  set scaled [sram_delays]
  set worst 0.0
  dict for {name delay} $view {
    set error [expr {abs([dict get $scaled $name] - $sram_scale * $delay)}]
    set worst [expr {max($worst, $error)}]
  }
  set ok [expr {$worst <= 0.05}]
  lassign [dict values $view] first_view
  lassign [dict values $scaled] first_scaled
  sram_item scale $ok [format "8 SRAMs, clock to data %.1f ps from the view's %.1f ps at %.2f, off by %.2f ps at most" \
    $first_scaled $first_view $sram_scale $worst]
}

# Midway rising arrival of a pin, or "" without one
proc sram_midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] \
    || abs($early) > 1e10 || abs($late) > 1e10} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Lane means, taken as check-sram-lead takes them
proc sram_lane_means {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(u_lane[0-7])/} $name -> lane]} {
      continue
    }
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} {
      continue
    }
    set arrival [sram_midway $pin]
    if {$arrival eq ""} {
      sram_stop arrival "$name has no arrival of $clock"
    }
    dict lappend arrivals $lane $arrival
  }
  set means {}
  foreach lane {0 1 2 3 4 5 6 7} {
    if {![dict exists $arrivals u_lane$lane]} {
      sram_stop arrival "no register of u_lane$lane is clocked by $clock"
    }
    set values [dict get $arrivals u_lane$lane]
    dict set means u_lane$lane [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Paths through the macro
# Every early path from a macro is listed, up to a cap per endpoint that no
# endpoint may reach. Its arrival at a lane is read at the last pin before
# the lane, the top's driver, which leaves out the wire to the lane pin and
# errs early.
proc sram_paths {} {
  global sram_path_cap sram_earliest sram_clocks
  set srams [sram_macros]
  set clock [dict get $sram_clocks $::env(CHECK_MODE)]
  set means [sram_lane_means $clock]

  set ends [find_timing_paths -path_delay min -from $srams -group_path_count 1000000 \
    -endpoint_path_count $sram_path_cap -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    sram_stop hold-from "no early path from the SRAMs"
  }
  set counts {}
  set lanes {}
  set hold ""
  set earliest ""
  set outside 0
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    dict incr counts $endpoint
    set slack [get_property $end slack]
    if {$hold eq "" || $slack < [lindex $hold 0]} {
      set hold [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
    }
    if {![regexp {^(u_lane[0-7])/} $endpoint -> lane]} {
      incr outside
      continue
    }
    set driver ""
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {[string match $lane/* $name]} {
        break
      }
      set driver [list [get_property $point arrival] $name]
    }
    if {$driver eq ""} {
      sram_stop arrival "the path to $endpoint starts inside $lane"
    }
    set margin [expr {[lindex $driver 0] - [dict get $means $lane]}]
    dict set lanes $lane [expr {[dict exists $lanes $lane] ? min([dict get $lanes $lane], $margin) : $margin}]
    if {$earliest eq "" || $margin < [lindex $earliest 0]} {
      set earliest [list $margin [lindex $driver 1] $endpoint $lane]
    }
  }
  set full [dict keys [dict filter $counts value $sram_path_cap]]
  if {[llength $full] > 0} {
    sram_stop hold-from "[llength $full] endpoints reach the cap of $sram_path_cap paths, first [lindex $full 0]"
  }

  foreach lane [lsort [dict keys $lanes]] {
    set margin [dict get $lanes $lane]
    puts [format "INFO  %s: mean arrival %.2f ps, earliest SRAM data %.1f ps after it" $lane [dict get $means $lane] $margin]
  }
  lassign $hold slack start endpoint
  sram_item hold-from [expr {$slack >= 0}] [format "%d paths from 8 SRAMs to %d endpoints (%d outside the lanes), worst hold slack %.1f ps (%s to %s)" \
    [llength $ends] [dict size $counts] $outside $slack $start $endpoint]
  if {$earliest eq ""} {
    sram_stop arrival "no path from the SRAMs reaches a lane"
  }
  lassign $earliest margin driver endpoint lane
  sram_item arrival [expr {$margin >= $sram_earliest}] [format "earliest SRAM data %.1f ps after the mean of %s (at %s, to %s), limit %.0f ps" \
    $margin $lane $driver $endpoint $sram_earliest]

  set ends [find_timing_paths -path_delay min -to $srams -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    sram_stop hold-into "no early path into the SRAMs"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  sram_item hold-into [expr {[get_property $worst slack] >= 0}] [format "%d endpoints of 8 SRAMs, worst hold slack %.1f ps (%s to %s)" \
    [llength $ends] [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# Setup and hold of the top with its lanes linked in, one mode and one corner

set port_budgets 1
set sram_stress [info exists ::env(CHECK_SRAM_SCALE)]
if {$sram_stress} {
  source [file join [file dirname [info script]] sram_stress.tcl]
}
source [file join [file dirname [info script]] flat_design.tcl]

# Lane crossings
# The top's constraints see each lane as a box, so the crossings inside a
# lane are bounded here as the lane's own constraints bound them, with the
# top's clock names: strobe FIFOs into the core clock, and the core reset
# into each strobe domain's synchronizer, one core period each way and no
# hold check. In shift mode every lane clock is scan_clk.
set core_clock [dict get {mr core_clk_mr 1n core_clk_1n shift {}} $::env(CHECK_MODE)]
if {$core_clock ne ""} {
  set period [get_property [get_clocks $core_clock] period]
  foreach lane {0 1 2 3 4 5 6 7} {
    foreach strobe {hwck rck0 rck1} {
      set strobe_clock [get_clocks ${strobe}_$lane]
      set_max_delay $period -ignore_clock_latency -from $strobe_clock -to [get_clocks $core_clock]
      set_false_path -hold -from $strobe_clock -to [get_clocks $core_clock]
      set_max_delay $period -ignore_clock_latency -from [get_clocks $core_clock] -to $strobe_clock
      set_false_path -hold -from [get_clocks $core_clock] -to $strobe_clock
    }
  }
}

# Items are named by the run, which tells the two MR rates of speed grade
# 9600 apart, else by the mode
set run [expr {[info exists ::env(CHECK_RUN)] ? $::env(CHECK_RUN) : $::env(CHECK_MODE)}]
set passed 0
set failed 0
if {$sram_stress} {
  sram_derate
}
foreach {side delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  set ok [expr {$worst >= 0}]
  puts [format "%s  flat-%s-%s-%s: WNS %.1f ps, TNS %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] \
    $side $run $corner $worst $total]
  if {!$ok} {
    report_checks -path_delay $delay -group_path_count 5 -slack_max 0 -format end -digits 1
  }
  incr [expr {$ok ? "passed" : "failed"}]
}
if {$sram_stress} {
  sram_paths
}
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

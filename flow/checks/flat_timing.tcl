# Setup and hold of the top with its lanes linked in, one mode and one corner

source [file join [file dirname [info script]] flat_design.tcl]

set passed 0
set failed 0
foreach {side delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  set ok [expr {$worst >= 0}]
  puts [format "%s  flat-%s-%s-%s: WNS %.1f ps, TNS %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] \
    $side $::env(CHECK_MODE) $corner $worst $total]
  if {!$ok} {
    report_checks -path_delay $delay -group_path_count 5 -slack_max 0 -format end -digits 1
  }
  incr [expr {$ok ? "passed" : "failed"}]
}
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

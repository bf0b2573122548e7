# Rise and fall difference from the selected PLL pin to the core mux output

# The mux output is judged with its real load, so clocks are always propagated here.
set ::env(CHECK_CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

set phase_limit 450.0
set mode $::env(CHECK_MODE)
set pll [dict get {mr core_clk_mr 1n core_clk_1n} $mode]
set half_period [expr {[get_property [get_clocks $pll] period] / 2.0}]
set mux_output [get_pins u_core_mux.u_scan_mux.u_mux/Y]

# Difference at the mux output
# The fall arrival counts from the rising edge at the PLL pin, so the half
# period comes off. Each edge is taken early and late on its own, since both
# edges of one phase pass the same cells within a cycle.
set differences {}
foreach delay {min max} {
  set rise [get_property $mux_output arrival_${delay}_rise]
  set fall [get_property $mux_output arrival_${delay}_fall]
  lappend differences [expr {$fall - $rise - $half_period}]
}
set worst [tcl::mathfunc::max {*}[lmap difference $differences { expr {abs($difference)} }]]
set shortest [expr {$half_period - $worst}]
set ok [expr {$shortest >= $phase_limit}]
puts [format "DUTY %s %s %s %.2f %.2f" $mode $corner $pll {*}$differences]
puts [format "%s  mux-duty-%s-%s: %s to mux output, fall minus rise %.2f ps early, %.2f ps late, shortest phase %.2f ps (limit %.0f)" \
  [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $pll {*}$differences $shortest $phase_limit]
puts "[expr {$ok ? 1 : 0}] passed, [expr {$ok ? 0 : 1}] failed"
if {!$ok} {
  exit 1
}

# Rise and fall difference from the selected PLL pin to the core mux output

# The mux output is judged with its real load, so clocks are always propagated here.
set ::env(CHECK_CLOCKS) propagated
source [file join [file dirname [info script]] flat_design.tcl]

# The specification's 450 ps, or the limit of another speed grade
set phase_limit [expr {[info exists ::env(CHECK_PHASE_LIMIT)] ? $::env(CHECK_PHASE_LIMIT) : 450.0}]
set mode $::env(CHECK_MODE)
set run [expr {[info exists ::env(CHECK_RUN)] ? $::env(CHECK_RUN) : $mode}]
set pll [dict get {mr core_clk_mr 1n core_clk_1n} $mode]
set half_period [expr {[get_property [get_clocks $pll] period] / 2.0}]
set mux_output [get_pins u_core_mux.u_scan_mux.u_mux/Y]

# Loads of a netlist without its tree
# Before the tree is built the mux output drives every core clock pin. For
# CHECK_MUX_LOAD=root it carries the root buffer's input instead, and each
# net of the mux the wire load given in CHECK_MUX_WIRES (fF on the PLL pin,
# inside the mux and at the output).
set load [expr {[info exists ::env(CHECK_MUX_LOAD)] ? $::env(CHECK_MUX_LOAD) : "netlist"}]
if {$load eq "root"} {
  set root_buffer BUFx16f_ASAP7_75t_L
  lassign $::env(CHECK_MUX_WIRES) pll_wire inner_wire output_wire
  set root_input [get_property [lindex [get_lib_pins */$root_buffer/A] 0] capacitance]
  set output_net [get_nets -of_objects $mux_output]
  foreach pin [get_pins -of_objects [get_cells u_core_mux.*] -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net ne "" && [get_full_name $net] ne [get_full_name $output_net]} {
      set_load $inner_wire $net
    }
  }
  set_load $pll_wire [get_nets -of_objects [get_ports $pll]]
  set_load -subtract_pin_load [expr {$root_input + $output_wire}] $output_net
  puts [format "INFO  mux output loaded with %s/A (%.3f fF) and %.3f fF of wire, inner nets %.3f fF, %s %.3f fF" \
    $root_buffer $root_input $output_wire $inner_wire $pll $pll_wire]
}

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
puts [format "%s  mux-duty-%s-%s: %s to mux output, fall minus rise %.2f ps early, %.2f ps late, shortest phase %.2f ps (limit %g)" \
  [expr {$ok ? "PASS" : "FAIL"}] $run $corner $pll {*}$differences $shortest $phase_limit]
puts "[expr {$ok ? 1 : 0}] passed, [expr {$ok ? 0 : 1}] failed"
if {!$ok} {
  exit 1
}

# Synthesis of one block, from the FLOW_ variables that the Makefile sets

set block $::env(FLOW_BLOCK)
set out $::env(FLOW_OUT)
set platform $::env(FLOW_PLATFORM)
file mkdir $out $out/reports

set_thread_count $::env(FLOW_THREADS)

# Libraries
# SS corner, RVT first (its units and the wrappers' cells), then LVT. Macros last.
foreach vt $::env(FLOW_VT) {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag $::env(FLOW_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}

# Cells kept out of the netlist
# Flops with a Q output have no scan twin, so every register must map to a QN flop.
set_dont_use $::env(FLOW_DONT_USE)

# Registers
# Registers stay one to one with the RTL and in its polarity, so that the
# sign-off RTL check and the equivalence pairing can follow them. This costs
# about 5% more cells, and an inverter behind most QN flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options {}
foreach name $::env(FLOW_PARAMS) {
  lappend rtl_options -parameter $name
}
foreach module $::env(FLOW_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $block {*}$rtl_options {*}$::env(FLOW_RTL)

# Hierarchy
# The layout netlist is flat, so that the constraints name the leaf pins that
# sign-off sees. A second run keeps every module, optimised across its
# borders, only to count cells by unit.
set counting [expr {$::env(FLOW_UNITS) ne ""}]
if {$counting} {
  set_keep_hierarchy -all -across
  set out $::env(FLOW_UNITS)
  file mkdir $out/reports
}

read_sdc -read_dir $::env(FLOW_SDC_HELPERS) $::env(FLOW_SDC)

if {$counting} {
  synthesize -effort $::env(FLOW_EFFORT)
} else {
  synthesize -effort $::env(FLOW_EFFORT) -stages $out/stages
  write_netlist -noattr $out/$block.v
}

# Results
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_cell_usage -flat > $out/reports/cell_usage_flat.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_check_types > $out/reports/design_rules.txt
write_register_record -flat $out/reports/registers.tsv

# Cell count by unit
# The unit is the first level of the instance path, which only the counting
# run keeps for every cell. The scan area counts every
# flop as the scan flop of the same drive that will replace it in layout.
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_$suffix"
  }
  return ""
}
array set unit_cells {}
array set unit_flops {}
array set unit_area {}
array set unit_scan_area {}
array set threshold_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit "(top level)"
  regexp {^([^./]+)[./]} $name -> unit
  set ref [get_property $cell ref_name]
  set threshold macro
  regexp {_ASAP7_75t_([A-Z]+)$} $ref -> threshold
  incr threshold_cells($threshold)
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  set scan_area $area
  set twin [scan_twin $ref]
  if {$twin ne ""} {
    set scan_area [get_property [lindex [get_lib_cells */$twin] 0] area]
  }
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_flops($unit) 0
    set unit_area($unit) 0.0
    set unit_scan_area($unit) 0.0
  }
  incr unit_cells($unit)
  if {[regexp {^(DFF|SDF|DH|DL)} $ref]} {
    incr unit_flops($unit)
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  set unit_scan_area($unit) [expr {$unit_scan_area($unit) + $scan_area}]
}
set report [open $out/reports/[expr {$counting ? "unit_counts.tsv" : "totals.tsv"}] w]
puts $report "unit\tcells\tflops\tarea_um2\tarea_with_scan_um2"
set total {0 0 0.0 0.0}
foreach unit [lsort [array names unit_cells]] {
  if {$counting} {
    puts $report [format "%s\t%d\t%d\t%.1f\t%.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_area($unit) $unit_scan_area($unit)]
  }
  lset total 0 [expr {[lindex $total 0] + $unit_cells($unit)}]
  lset total 1 [expr {[lindex $total 1] + $unit_flops($unit)}]
  lset total 2 [expr {[lindex $total 2] + $unit_area($unit)}]
  lset total 3 [expr {[lindex $total 3] + $unit_scan_area($unit)}]
}
puts $report [format "total\t%d\t%d\t%.1f\t%.1f" {*}$total]
close $report

set report [open $out/reports/threshold_mix.tsv w]
puts $report "threshold\tcells\tshare"
foreach threshold [lsort [array names threshold_cells]] {
  puts $report [format "%s\t%d\t%.1f%%" $threshold $threshold_cells($threshold) \
    [expr {100.0 * $threshold_cells($threshold) / [lindex $total 0]}]]
}
close $report

# Flat top with its eight lanes, one mode and one corner, from CHECK_* settings

set platform $::env(CHECK_PLATFORM)
set corner $::env(CHECK_CORNER)

# Liberty of the corner
# The SRAM has a typical view only, which serves every corner.
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Netlists
read_verilog $::env(CHECK_LANE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design mrdb

# Constraints and parasitics
read_sdc $::env(CHECK_SDC)
set parasitics {}
if {$::env(CHECK_TOP_SPEF) ne ""} {
  read_spef $::env(CHECK_TOP_SPEF)
  lappend parasitics $::env(CHECK_TOP_SPEF)
}
if {$::env(CHECK_LANE_SPEF) ne ""} {
  foreach lane {0 1 2 3 4 5 6 7} {
    read_spef -path u_lane$lane $::env(CHECK_LANE_SPEF)
  }
  lappend parasitics "$::env(CHECK_LANE_SPEF) (u_lane0 to u_lane7)"
}

# Clocks
# Before the clock tree is built a clock net drives thousands of pins on its
# own, so clocks stay ideal until CHECK_CLOCKS says that trees exist.
set clocks $::env(CHECK_CLOCKS)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "INFO  mode $::env(CHECK_MODE), corner $corner, $clocks clocks, parasitics [expr {$parasitics eq {} ? {none} : [join $parasitics {, }]}]"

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

# Parasitics
# The lane's file is read once for each lane instance.
proc read_parasitics {} {
  if {$::env(CHECK_TOP_SPEF) ne ""} {
    read_spef $::env(CHECK_TOP_SPEF)
  }
  if {$::env(CHECK_LANE_SPEF) ne ""} {
    foreach lane {0 1 2 3 4 5 6 7} {
      read_spef -path u_lane$lane $::env(CHECK_LANE_SPEF)
    }
  }
}
read_parasitics
set parasitics [lmap file [list $::env(CHECK_TOP_SPEF) $::env(CHECK_LANE_SPEF)] { expr {$file eq "" ? "none" : $file} }]

# Constraints and clocks
# Before the clock tree is built a clock net drives thousands of pins on its
# own, so clocks stay ideal unless CHECK_CLOCKS says that trees exist. With
# trees, the port budgets count from the mean clock arrival, which the SDC's
# helper only takes once clock_tree_built is set. That takes over a minute,
# so only scripts that judge port paths set port_budgets. The SDC's port
# loads are timed right only after the parasitics are read again.
set clocks $::env(CHECK_CLOCKS)
if {$clocks eq "propagated" && [info exists port_budgets]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
  read_parasitics
}
puts "INFO  mode $::env(CHECK_MODE) ($::env(CHECK_SDC)), corner $corner, $clocks clocks, parasitics of the top [lindex $parasitics 0], of each lane [lindex $parasitics 1]"

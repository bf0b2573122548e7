# Parasitics of one placed level, estimated from its placement and written as SPEF

set platform $::env(CHECK_PLATFORM)
read_db $::env(CHECK_DB)
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {[info exists ::env(CHECK_MACRO_LIB)] && $::env(CHECK_MACRO_LIB) ne ""} {
  read_liberty $::env(CHECK_MACRO_LIB)
}

# Wire values of the layout flow
# Clock nets take M5's values, the layer that the trees are routed on.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "INFO  estimated parasitics of $::env(CHECK_DB) written to $::env(CHECK_SPEF)"

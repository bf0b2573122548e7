# Netlist of a stage for equivalence, without its scan outputs
source $::env(FLOW_REPO)/flow/common/flow.tcl

read_db $::env(FLOW_ROOT)/$::env(FLOW_STAGE)/$block.odb
foreach name [expand_bus scan_out] {
  set bterm [[ord::get_db_block] findBTerm $name]
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells [tap_cells] $::env(FLOW_EQ_NETLIST)

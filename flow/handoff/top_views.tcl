# Top views for chip integration: timing model of one corner, and the abstract
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

set corner $::env(FLOW_CORNER)
set name [string tolower $corner]

# One corner a session
# With several corners loaded, every model would get the slow corner's
# clock-to-output, which hides hold at the chip level.
define_corners $corner
read_top_liberty $corner
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
# The constraints carry no driving cell on the ports, because the model
# would count that cell into every arc.
write_timing_model -library_name ${block}_$name -cell_name $block $::env(HANDOFF_LIB)

# Abstract, written once
# The grid's own supply pins are stubs at the die edge, while the chip's
# bumps land on the M9 straps. Each strap is added to its rail's pin in this
# session only, so that the abstract shows where the bumps go.
if {$corner eq "SS"} {
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

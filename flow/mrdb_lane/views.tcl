# Lane views for the top: timing model of one corner, and the abstract
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl

set corner $::env(FLOW_CORNER)
set final $::env(FLOW_ROOT)/final

# One corner a session
# With several corners loaded, every model would get the slow corner's
# clock-to-output, which hides hold at the top.
set ::clock_tree_built 1
read_db $final/$block.odb
read_corner_liberty $corner
read_sdc $::env(FLOW_VIEW_SDC)
read_spef $final/$block.spef

# Timing model
# The constraints carry no driving cell on the ports, because the model
# would count that cell into every arc.
write_timing_model -library_name ${block}_[string tolower $corner] -cell_name $block \
  $final/${block}_[string tolower $corner].lib

# Abstract, written once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final/$block.lef
}

# Top of release 1.1: the release 1.0 layout, timed with the ECO lane's views
#
# The lane's pins and abstract are unchanged, so the top keeps its cells and
# wires. This stage times every mode at both corners with the new lane
# views and the extraction of the release's last routed round, and writes
# the final views. It stops if a top path misses, because a repair would
# then be needed here.
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

set ::clock_tree_built 1
define_corners SS FF
read_top_liberty SS
read_top_liberty FF
read_db $::env(FLOW_ECO_START)
load_timing mr
lane_flop_budgets
add_top_modes
foreach corner {SS FF} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_ECO_SPEF)]
}
report_corners eco_lane

set misses {}
foreach scene [sta::scenes] {
  foreach check {max min} {
    set slack [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
    if {$slack < 0} {
      lappend misses [format "%s %s %.1f ps" [$scene name] $check $slack]
    }
  }
}
if {[llength $misses] > 0} {
  error "eco_lane: top paths miss with the ECO lane: [join $misses {, }]"
}

save_stage final

# Top ECO without rerouting: cells on paths short of the margin go from RVT
# to LVT, whose layouts and pins are the same, so the wires and sign-off's
# extraction stay as they are.
#
# Each reroute of the ECO rounds moves some other net, and sign-off's
# extraction of the last round left an output 1 ps short in flat timing
# (pc1_wdata[5], run after commit 93d8ffc). Flat timing reads lane outputs
# up to 25 ps slower than the lane's view does, so the margin covers that.
source $::env(FLOW_REPO)/flow/mrdb/setup.tcl

set from $::env(FLOW_ECO_FROM)
set stage eco_vt
set ::clock_tree_built 1
load_top_stage $from
add_top_modes
set_dont_use $::env(FLOW_DONT_USE)
set db_block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_ECO_SPEF)]
}
report_corners $from

# Swaps
# A cell is swapped only while its output keeps 20 ps of hold slack in every
# mode and corner, since the faster flavour takes up to 10 ps off a stage.
set setup_target 30
set hold_guard 20
set swapped {}
for {set round 1} {$round <= 6} {incr round} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target \
      -group_path_count 400 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$db_block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $master]} {
        continue
      }
      set faster [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
      if {[llength [get_lib_cells -quiet */$faster]] == 0} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold < $hold_guard} {
        continue
      }
      dict set candidates [$inst getName] $faster
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name faster} $candidates {
    replace_cell $name [lindex [get_lib_cells */$faster] 0]
    lappend swapped $name
  }
  puts [format "round %d: %d cells to LVT, setup WNS %.1f ps, hold WNS %.1f ps" $round [dict size $candidates] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts "eco_vt: [llength [lsort -unique $swapped]] cells swapped to LVT"

# The layout is unchanged but for the cells' flavour, so the database is
# saved as it stands and the extraction read above still holds.
save_stage $stage
save_stage final
report_corners $stage

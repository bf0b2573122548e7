# Functional ECO on a routed lane of speed grade 9600
#
# As eco_patch.tcl does on release 1.0's lane, the changed cones of the new
# netlist are copied in, registers that only the new netlist has are added
# on the clock leaf of a register of their own unit, and the old cones are
# swept. Timing covers the grade's MR, 1N and shift modes and MR mode at
# 1.1 GHz, at SS and FF.
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl
source $::env(FLOW_ECO_PATCH)

set ::clock_tree_built 1
read_db $::env(FLOW_ECO_START)
define_corners SS FF
foreach corner {SS FF} {
  read_corner_liberty $corner $corner
}
load_timing mr
add_timing_mode 1n $::env(FLOW_1N_SDC) {SS FF}
add_timing_mode shift $::env(FLOW_SHIFT_SDC) {SS FF}
add_timing_mode mr_8800 $::env(FLOW_SLOW_SDC) {SS FF}
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(FLOW_ECO_SPEF)
set db [ord::get_db]
set layout [ord::get_db_block]
set reports $::env(FLOW_ROOT)/eco/reports
file mkdir $reports
report_stage_timing eco_start

# Cells as routed
set before [dict create]
foreach inst [$layout getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set touched [dict create]
proc touch {net} {
  upvar #0 touched touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

remove_fillers
global_route -start_incremental

# Nets that feed the new cones
# A register's output is taken at its pin. A port is taken behind its input
# buffer, so that the port keeps a single load.
proc leaf_net {reference} {
  upvar #0 layout layout eco_nets eco_nets
  lassign $reference kind name pin
  switch $kind {
    clock {
      set inst [$layout findInst $name]
      if {$inst eq "NULL"} {
        error "eco: clock neighbour $name is not in the layout"
      }
      return [[$inst findITerm CLK] getNet]
    }
    net {
      if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create $layout $name]
      }
      return [dict get $eco_nets $name]
    }
    register {
      set inst [$layout findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net in the layout"
      }
      return $net
    }
    port {
      set net [[$layout findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# New cells
set eco_nets [dict create]
set added {}
set added_names [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $layout $master $name]
  lappend added $inst
  dict set added_names $name 1
  foreach connection $pins {
    lassign $connection pin reference
    set net [leaf_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Registers onto the new cones
set old_root_names {}
foreach root $eco_roots {
  lassign $root name pin reference
  set iterm [[$layout findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [leaf_net $reference]
  touch $old
  lappend old_root_names [$old getName]
}

# Old cones
# A cell whose outputs reach nothing is removed, then the cells that fed
# only it, back to registers and ports. Registers, clock cells and the
# wrappers' own cells are never removed.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [dict exists $::added_names [$inst getName]] || [string match *.u_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}
set removed {}
set work $old_root_names
while {[llength $work] > 0} {
  set net [$layout findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![removable $driver]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
      touch $pin_net
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
      } else {
        lappend inputs $pin_net
      }
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      dict unset touched [$input getName]
      odb::dbNet_destroy $input
    } else {
      lappend work [$input getName]
    }
  }
}
foreach name $old_root_names {
  set net [$layout findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Start places
# Each new cell starts at the mean place of the cells that it connects to,
# placed cells first and new ones as they get a place, and is then
# legalized with every other cell locked.
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED"} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells reach no placed cell"
}
set locked {}
foreach inst [$layout getInsts] {
  if {[dict exists $added_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement

# Repair of the new paths alone
# Only a path that misses is repaired, so the release's cells keep their
# sizes wherever they still pass. A hold margin of exactly 0 would still pad
# endpoints that pass narrowly (17 scan inputs of the release), so it
# stands just under 0.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin -0.01

# Margin on the new paths
# With FLOW_ECO_NEW_MARGIN set, the new cells alone are repaired to that
# setup margin, with every release cell and net held, so that a new cone
# does not spend the release's slack where it ends on a narrow path.
if {[info exists ::env(FLOW_ECO_NEW_MARGIN)] && $::env(FLOW_ECO_NEW_MARGIN) ne ""} {
  set held {}
  foreach inst [$layout getInsts] {
    if {![dict exists $added_names [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$layout getNets] {
    if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_timing -setup -setup_margin $::env(FLOW_ECO_NEW_MARGIN)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Touched nets
# Every net on a cell that is new, resized or moved, or that lost a cell,
# is routed again.
set changed 0
foreach inst [$layout getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$layout findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set report [open $reports/eco.txt w]
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "cells new, resized or moved $changed"
puts $report "nets touched [dict size $touched]"
puts $report "routed nets whose wires were destroyed $rerouted"
puts $report "removed: [lsort $removed]"
puts $report "touched: [lsort [dict keys $touched]]"
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, $changed new, resized or moved, [dict size $touched] nets to route"
global_route -end_incremental

# Detailed route and fill
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which would drop the
# router's patches.
save_stage eco
save_stage final

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_ROOT)/final/$block.spef
read_spef $::env(FLOW_ROOT)/final/$block.spef
report_stage_timing eco
report_clock_tree eco

# Top pins: host lanes over the lane pins, the rest in the PHYs' order

# Reads the pins of one LEF macro: name -> {layer x0 y0 x1 y1}, and its size.
proc read_phy_pins {path} {
  set file [open $path]
  set pins [dict create]
  set size {0 0}
  set pin ""
  set layer ""
  while {[gets $file line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && ![dict exists $pins $pin]} {
          dict set pins $pin [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  close $file
  return [list $size $pins]
}

# Puts each top port that a lane's north pin drives or reads straight above
# that pin, on the same layer, so the host wires are a few microns long.
proc place_lane_host_pins {die_height} {
  set db_block [ord::get_db_block]
  set count 0
  foreach lane [$db_block getInsts] {
    set master [$lane getMaster]
    if {[$master getName] ne "mrdb_lane"} {
      continue
    }
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
      set pin_box [[$iterm getMTerm] getBBox]
      if {[$pin_box yMax] < [$master getHeight] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        set x [ord::dbu_to_microns [expr {[$lane_box xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set layer [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        set layer [[[lindex $layer 0] getTechLayer] getName]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_height] -force_to_die_boundary
        incr count
      }
    }
  }
  puts "placed $count host pins over their lane pins"
}

# Puts every top port that a PHY pin names, and that has no place yet, on
# the die edge in the PHY's order. With a span, the PHY's x is scaled from
# its own width to the stretch of edge that it faces. With a centre, the
# pins keep the PHY's pitch and are shifted to be centred there.
proc place_phy_pins {path edge die_height args} {
  set block [ord::get_db_block]
  lassign [read_phy_pins $path] size pins
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set names {}
  set low 1e9
  set high -1e9
  dict for {name shape} $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] ne "NONE"} {
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    lappend names [list $name $layer $x]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  if {[llength $names] == 0} {
    error "no top port matches a pin of $path"
  }
  if {[dict exists $args -centre]} {
    set scale 1.0
    set offset [expr {[dict get $args -centre] - ($low + $high) / 2.0}]
  } else {
    lassign [dict get $args -span] start span
    set scale [expr {$span / [lindex $size 0]}]
    set offset $start
  }
  foreach entry $names {
    lassign $entry name layer x
    if {$layer ni {M3 M5 M7}} {
      set layer M5
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $scale * $x}] $y] -force_to_die_boundary
  }
  puts [format "placed %d pins from %s on the %s edge, scale %.4f, offset %.3f um" \
    [llength $names] [file tail $path] $edge $scale $offset]
}

proc place_top_pins {die_width die_height band_height centre_x} {
  set views $::env(PHY_VIEWS)
  place_lane_host_pins $die_height
  place_phy_pins $views/phy_host.lef north $die_height -centre $centre_x
  set half [expr {$die_width / 2.0}]
  place_phy_pins $views/phy_pc0.lef south $die_height -span [list 0.0 $half]
  place_phy_pins $views/phy_pc1.lef south $die_height -span [list $half $half]

  # West edge: APB, clocks, resets and scan, on the band's edge only, since
  # lane 0 abuts the edge above it.
  set west {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend west [$bterm getName]
    }
  }
  # At speed grade 9600 they keep release 1.1's shapes, which the placer
  # would otherwise choose afresh for the new netlist, because chip
  # integration keeps its floorplan.
  if {$::env(FLOW_GRADE) eq "9600"} {
    place_table_pins $::env(FLOW_REPO)/flow/mrdb/west_pins.tsv $west
    return
  }
  set top [expr {$band_height - 1.0}]
  set_io_pin_constraint -pin_names $west -region left:1.0-$top
  place_pins -hor_layers {M4 M6} -ver_layers {M5} \
    -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:$top-$die_height {*}[strap_exclusions M6 0.1]
}

# Pins from a table of shapes (flow/mrdb/west_pins.py), which must name
# each of the given pins once
proc place_table_pins {path names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $path]
  set placed {}
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign [split $line \t] name layer x0 y0 x1 y1
    if {$name ni $names} {
      error "$path: $name is not a pin to place here"
    }
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    $bpin setPlacementStatus PLACED
    lappend placed $name
  }
  close $file
  set missing {}
  foreach name $names {
    if {$name ni $placed} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0 || [llength $placed] != [llength [lsort -unique $placed]]} {
    error "$path: pins missing or named twice: $missing"
  }
  puts "placed [llength $placed] pins from [file tail $path]"
}

# The grid's straps on a pin layer run out to the west edge, and a pin on
# one of them shorts to it. Each strap there, with a margin, is kept free.
proc strap_exclusions {layer margin} {
  set exclusions {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box xMin] > 0} {
          continue
        }
        set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $margin}]
        set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]
        lappend exclusions -exclude [format "left:%.3f-%.3f" $y0 $y1]
      }
    }
  }
  if {[llength $exclusions] == 0} {
    error "no $layer strap reaches the west edge"
  }
  return $exclusions
}

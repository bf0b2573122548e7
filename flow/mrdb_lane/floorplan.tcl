# Lane floorplan: outline, rows, taps, grid and pins
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl

read_platform SS
read_verilog $::env(FLOW_NETLIST)
link_design $block
load_timing

# Outline
# The lane takes exactly its slot in the top's row. The top sizes its die at
# 54% over all cells (scan flops counted) and SRAMs, 2.5 times as wide as it
# is tall, and shares the height above the band and the width beside the
# centre channel among the lanes.
set lane_netlist $::env(FLOW_NETLIST)
set ::env(LANE_NETLIST) $lane_netlist
set ::env(FLOW_NETLIST) $::env(FLOW_TOP_NETLIST)
source $::env(FLOW_REPO)/flow/mrdb/outline.tcl
set ::env(FLOW_NETLIST) $lane_netlist

set site_width 0.054
set row_height 0.27
set sites [expr {int(round(($lane_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(round(($lane_height - 2 * $core_margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "lane %.1f um2 of cells with scan flops, die %.3f x %.3f um, core %.3f x %.3f um (%d rows), %.1f%% of the core" \
  $lane_area $die_width $die_height $core_width $core_height $rows [expr {100.0 * $lane_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps and end caps
set tap [lindex [tap_cells] 0]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap

# Power grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps carry the supply, and
# the M6 straps are the block's supply pins for the top's grid above.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Pins
# Each edge takes its groups in order, spread evenly over the M5 tracks that
# no strap covers.
proc free_pin_tracks {die_width} {
  global strap_m5 core_margin
  set pitch 0.048
  set offset 0.012
  set keep_out [expr {[dict get $strap_m5 width] * 2 + [dict get $strap_m5 spacing] + 0.1}]
  set tracks {}
  for {set x [expr {$offset + 10 * $pitch}]} {$x < $die_width - 10 * $pitch} {set x [expr {$x + $pitch}]} {
    set from_strap [expr {fmod($x - $core_margin - [dict get $strap_m5 offset] + $pitch, [dict get $strap_m5 pitch])}]
    if {$from_strap > $keep_out} {
      lappend tracks $x
    }
  }
  return $tracks
}

proc expand_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        regexp {\[([0-9]+)\]$} $name -> index
        lappend group [list $name [expr {[info exists index] ? $index : 0}]]
        unset -nocomplain index
      }
    }
    foreach entry [lsort -integer -index 1 $group] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

proc place_edge {patterns y tracks} {
  global pin_layer
  set names [expand_pins $patterns]
  set count [llength $names]
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 1} {
    error "edge at y $y has $count pins for [llength $tracks] tracks"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name [lindex $names $i] -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
  }
  return $count
}

set tracks [free_pin_tracks $die_width]
set placed [place_edge $north_pins $die_height $tracks]
incr placed [place_edge $south_pins 0 $tracks]
set total [llength [[ord::get_db_block] getBTerms]]
puts "pins placed: $placed of [expr {$total - 2}] signal pins"
if {$placed != $total - 2} {
  error "some signal pins have no place on the edges"
}

save_stage floorplan

# Top outline from the synthesized areas, shared by the floorplan and the lane abstract

# Cell outlines of the kit's LEFs: master -> area in um2
proc lef_areas {files} {
  set areas [dict create]
  foreach path $files {
    set file [open $path]
    set macro ""
    while {[gets $file line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        continue
      }
      if {$macro ne "" && [regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        dict set areas $macro [expr {$width * $height}]
        set macro ""
      }
    }
    close $file
  }
  return $areas
}

# Cell area of a flat netlist, each flop counted as the scan flop of the
# same drive that replaces it, the lanes left out
proc netlist_area {path areas} {
  set file [open $path]
  set total 0.0
  set count 0
  while {[gets $file line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?\S+\s*\($} $line -> master]} {
      continue
    }
    if {$master in {module mrdb_lane}} {
      continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
      set master "SDF${edge}x${drive}_$suffix"
    }
    if {![dict exists $areas $master]} {
      error "no LEF outline for $master in $path"
    }
    set total [expr {$total + [dict get $areas $master]}]
    incr count
  }
  close $file
  return [list $total $count]
}

set site_width 0.054
set row_height 0.270
set utilization 0.54
set aspect_ratio 2.5

set sram_width 8.360
set sram_height 28.000

# Flat area: eight lanes, the top's own cells and its SRAMs, from the
# synthesized netlists
set lef_dir $::env(FLOW_PLATFORM)/lef
set areas [lef_areas [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] $lef_dir/fakeregfile_64x64.lef]]
lassign [netlist_area $::env(LANE_NETLIST) $areas] lane_area lane_cells
lassign [netlist_area $::env(FLOW_NETLIST) $areas] top_area top_cells
set flat_area [expr {8 * $lane_area + $top_area}]

# Die
# The die is the outline of RTL freeze, 528 rows (356.4 x 142.56 um), which
# the specification's goal holds. The areas of freeze gave it at 54%, and
# later RTL is measured against it: recomputed from the live-switch RTL,
# the rounding took it to 530 rows, over the goal. An even row count keeps
# the width at exactly 2.5 times the height on the site grid.
set die_rows 528
if {abs($flat_area / ($die_rows * $row_height * $aspect_ratio * $die_rows * $row_height) - $utilization) > 0.005} {
  error "flat area $flat_area um2 is not within half a point of [expr {100 * $utilization}]% of the die"
}
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {$aspect_ratio * $die_height}]

# Band, strip and lane slots
# The band takes 151 rows (40.77 um): the SRAMs, a halo, and 12.8 um above
# them for the wires that cross each SRAM column between the centre and the
# outer lanes. The north strip takes 6 rows (1.62 um) above the lanes for
# the host port buffers and the host strobe buffers; the block halo keeps its
# lower 4 rows free, so 2 rows of cells remain at the die's edge. Lane widths
# and the channel are multiples of 0.432 um, the common step of the site and
# the M5 track, so that the lane pins land on the top's tracks.
set band_height [expr {151 * $row_height}]
set strip_height [expr {6 * $row_height}]
set lane_height [expr {$die_height - $band_height - $strip_height}]
set lane_step 0.432
set channel_width [expr {27 * $lane_step}]
set lane_width [expr {floor(($die_width - $channel_width) / 8 / $lane_step) * $lane_step}]

puts [format "flat area %.1f um2 (lane %.1f in %d cells, top and SRAMs %.1f in %d), die %.3f x %.3f um, lane %.3f x %.3f um, channel %.3f um" \
  $flat_area $lane_area $lane_cells $top_area $top_cells $die_width $die_height $lane_width $lane_height $channel_width]

# Top floorplan: lanes along the north edge, SRAM band along the south edge

set flow_dir $::env(FLOW_REPO)/flow/mrdb
source $flow_dir/setup.tcl
source $flow_dir/outline.tcl
source $flow_dir/pins.tcl

read_platform SS
read_verilog $::env(FLOW_NETLIST)
link_design $block
load_timing
set_dont_use $::env(FLOW_DONT_USE)
set db_block [ord::get_db_block]

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Lane row
# The lanes stand on the band, with the north strip above them. A hardened
# lane may come out smaller than its slot, never larger.
set lane_master [[ord::get_db] findMaster mrdb_lane]
set lane_size [list [ord::dbu_to_microns [$lane_master getWidth]] [ord::dbu_to_microns [$lane_master getHeight]]]
if {[lindex $lane_size 0] > $lane_width + 0.001 || [lindex $lane_size 1] > $lane_height + 0.001} {
  error "lane of [join $lane_size { x }] um exceeds its slot of $lane_width x $lane_height um"
}
set channel_x0 [expr {4 * $lane_width}]
set channel_x1 [expr {$channel_x0 + $channel_width}]
set centre_x [expr {($channel_x0 + $channel_x1) / 2.0}]

for {set i 0} {$i < 8} {incr i} {
  set x [expr {$i * $lane_width + ($i >= 4 ? $channel_width : 0)}]
  set lane [$db_block findInst u_lane$i]
  if {$lane eq "NULL"} {
    error "lane instance u_lane$i not found"
  }
  set y $band_height
  place_macro -macro_name u_lane$i -location [list $x $y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
}

# SRAM band
# Each pair stands with its pins facing each other across the logic that
# feeds both (MY on the west, R0 on the east). PC0 lies west of the channel
# and PC1 mirrors it to the east, read pairs nearest the centre, where the
# 4:1 select and the interleaver sit. The offsets run from the channel's
# centre to each pair's inner edge. The SRAMs stand on the south edge, so
# that the 6 um between them and the lanes carry the wires that leave the
# lanes' pins sideways (2.16 um below them left 47 gcell edges short).
set sram_y 0.000
set pair_gap 25.920
set pairs {
  pc0_rd  -1  24.840
  pc0_wr  -1  80.460
  pc1_rd   1  24.840
  pc1_wr   1  80.460
}
proc find_sram {db_block name} {
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" &&
        [string match "*u_sram_$name*" [$inst getName]]} {
      return $inst
    }
  }
  error "SRAM u_sram_$name not found"
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
foreach {pair side offset} $pairs {
  set pair_width [expr {2 * $sram_width + $pair_gap}]
  if {$side < 0} {
    set west [expr {$centre_x - $offset - $pair_width}]
  } else {
    set west [expr {$centre_x + $offset}]
  }
  set west [snap $west 0.054]
  set east [snap [expr {$west + $sram_width + $pair_gap}] 0.054]
  foreach {suffix x orient} [list a $west MY b $east R0] {
    set sram [find_sram $db_block ${pair}_$suffix]
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orient -exact
    $sram setPlacementStatus FIRM
  }
}

# Keep-outs
set block_halo 1.080
set row_halo_y 0.540

# Centre channel
# The channel carries the core clock trunk and the command bus. A soft
# blockage keeps the placer's logic out and lets repair put buffers there.
create_blockage -region [list $channel_x0 $band_height $channel_x1 [expr {$die_height - 4.32}]] -soft


# Taps and rows around the blocks
# Rows end 1.08 um beside every block and 0.54 um above and below it. The
# sides keep the SRAM pin edges free for pin access. Above and below, 0.54 um
# is the SRAM grid's halo, so the outer rails still get vias up to the
# straps, and the north strip keeps four rows over the lanes (a larger halo
# there cuts them all).
set tap [lindex [tap_cells] 0]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $block_halo -halo_width_y $row_halo_y

# Fences
# The core clock mux stands at the north end of the channel, right under
# the PLL pins, because its final OR and scan mux set the duty cycle and no
# long wire may come before them. Each lane's reset and rank registers stand
# in the band under that lane's pins.
proc fence {name box pattern type} {
  set db_block [ord::get_db_block]
  set region [odb::dbRegion_create $db_block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$db_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "fence $name: no instance matches $pattern"
  }
  puts "fence $name: $count cells"
}

set mux_box [list [expr {$channel_x0 + 1.08}] [expr {$die_height - 4.32}] [expr {$channel_x1 - 1.08}] $die_height]
fence core_mux $mux_box {u_core_mux.*} EXCLUSIVE

set port_y0 [expr {$sram_y + $sram_height + $block_halo}]
set port_y1 [expr {$band_height - $block_halo}]
# At speed grade 9600 the timing-driven placer drew lane 2's reset register
# to the foot of that band, 11.6 um under the lane's pins, where the plan
# allows 6. There the band keeps to the 22 rows under the pins.
if {$::env(FLOW_GRADE) eq "9600"} {
  set port_y0 [expr {max($port_y0, $band_height - 22 * $row_height)}]
}
for {set i 0} {$i < 8} {incr i} {
  set lane_box [[$db_block findInst u_lane$i] getBBox]
  set port_box [list [expr {[ord::dbu_to_microns [$lane_box xMin]] + 1.08}] $port_y0 \
    [expr {[ord::dbu_to_microns [$lane_box xMax]] - 1.08}] $port_y1]
  fence lane_port$i $port_box "u_port$i.*" INCLUSIVE
}

# Power grid
source $flow_dir/pdn.tcl

# Pins
# They come after the grid, so that the west pins can keep off its straps.
place_top_pins $die_width $die_height $band_height $centre_x

set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage floorplan

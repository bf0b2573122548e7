# Planned lane abstract (LEF and budget Liberty) for the top until the lane is hardened

set out_dir [lindex $argv 0]
file mkdir $out_dir
source [file join [file dirname [info script]] outline.tcl]

# Budgets, in ps
# Each port's figure is what the lane's own constraints leave inside the
# lane: the period less the uncertainty and the delay given outside it. The
# lane's clock tree is taken as balanced with the top's, so the figure is a
# plain setup or clock-to-output time.
set lane_sdc [file join [file dirname [info script]] ../../constraints/mrdb_lane_mr.sdc]
set file [open $lane_sdc]
while {[gets $file line] >= 0} {
  if {[regexp {^set (\w+) ([0-9.]+)\s*$} $line -> name value]} {
    set budget($name) $value
  }
}
close $file
set inside [expr {$budget(period) - $budget(setup_margin)}]
set figure(host) [expr {$inside - $budget(host_delay)}]
set figure(dram) [expr {$inside - $budget(dram_delay)}]
set figure(sram) [expr {$inside - $budget(sram_input)}]
set figure(register) [expr {$inside - $budget(register_input)}]
set figure(broadcast) [expr {$inside - $budget(broadcast_input)}]
set figure(top) [expr {$inside - $budget(top_output)}]
set figure(test) 150

# The lane meets hold for inputs that change at its clock edge (minimum
# input delay 0) with its own margin counted inside, so the view asks for no
# hold time at its pins and takes that margin back, as the top adds it again.
set hold [expr {-$budget(hold_margin)}]
set output_slew 25
set output_drive 2.0
set late_derate 1.05
set pin_cap 1.0

# Pins
# Order and edges follow the lane flow's pin plan, west to east.
set pin_layer M5
set pin_pitch 0.048
set pin_width 0.024
set pin_depth 0.200

# name width direction edge clock budget
set ports {
  host_wdata     8  input   north  hwck      host
  hwck           1  input   north  {}        {}
  host_rdata     8  output  north  core_clk  host
  host_rdata_en  1  output  north  core_clk  host
  pc0_wdata      8  output  south  core_clk  dram
  pc0_wdata_en   1  output  south  core_clk  dram
  pc0_rdata      8  input   south  rck0      dram
  rck0           1  input   south  {}        {}
  pc0_wr_slice   8  input   south  core_clk  sram
  pc0_wr_valid   1  input   south  core_clk  register
  rank_pc0_wr    3  input   south  core_clk  register
  pc0_rd_slice   8  output  south  core_clk  top
  rank_pc0_rd    3  input   south  core_clk  register
  wr_slice       8  output  south  core_clk  top
  rd_slice       8  input   south  core_clk  sram
  rd_valid       1  input   south  core_clk  register
  core_clk       1  input   south  {}        {}
  core_rst_n     1  input   south  core_clk  broadcast
  mode_mr        1  input   south  core_clk  broadcast
  recentre       1  input   south  core_clk  register
  fifo_ready     1  output  south  core_clk  top
  fifo_slip      1  output  south  core_clk  top
  cfg_sel        1  input   south  core_clk  register
  cfg_write      1  input   south  core_clk  register
  cfg_addr       8  input   south  core_clk  register
  cfg_wdata     16  input   south  core_clk  register
  cfg_rdata     16  output  south  core_clk  top
  cfg_err        1  output  south  core_clk  top
  scan_clk       1  input   south  {}        {}
  scan_mode      1  input   south  core_clk  test
  scan_en        1  input   south  core_clk  test
  scan_in       20  input   south  core_clk  test
  scan_out      20  output  south  core_clk  test
  rank_pc1_rd    3  input   south  core_clk  register
  pc1_rd_slice   8  output  south  core_clk  top
  rank_pc1_wr    3  input   south  core_clk  register
  pc1_wr_valid   1  input   south  core_clk  register
  pc1_wr_slice   8  input   south  core_clk  sram
  rck1           1  input   south  {}        {}
  pc1_rdata      8  input   south  rck1      dram
  pc1_wdata_en   1  output  south  core_clk  dram
  pc1_wdata      8  output  south  core_clk  dram
}

set clocks {core_clk hwck rck0 rck1 scan_clk}

proc bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Pin positions
# Where the lane flow has made its floorplan, its pins are taken from that
# DEF. Otherwise each edge's pins are spread evenly over the width on whole
# tracks, in list order from west to east, bit 0 first.
proc read_def_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file
  global lane_width lane_height
  set units 1000.0
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  set units [expr {double($units)}]
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height] ||
      abs(double($width) / $units - $lane_width) > 0.001 || abs(double($height) / $units - $lane_height) > 0.001} {
    error [format "the lane floorplan in %s is not the lane's slot of %.3f x %.3f um" $path $lane_width $lane_height]
  }
  set pins [dict create]
  set section [lindex [regexp -inline {PINS \d+ ;(.*?)END PINS} $text] 1]
  foreach statement [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name] || $name in {VDD VSS}} {
      continue
    }
    if {[regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} \
        $statement -> layer x0 y0 x1 y1 x y]} {
      dict set pins $name [list $layer [expr {($x + $x0) / $units}] [expr {($y + $y0) / $units}] \
        [expr {($x + $x1) / $units}] [expr {($y + $y1) / $units}]]
    }
  }
  return $pins
}

set def_pins [dict create]
if {[info exists ::env(LANE_PIN_DEF)] && [file exists $::env(LANE_PIN_DEF)]} {
  set def_pins [read_def_pins $::env(LANE_PIN_DEF)]
  puts "lane pins from $::env(LANE_PIN_DEF): [dict size $def_pins]"
}

foreach edge {north south} {
  set names {}
  foreach {name width dir side clock group} $ports {
    if {$side eq $edge} {
      lappend names {*}[bits $name $width]
    }
  }
  set tracks [expr {int(($lane_width - 2.0) / $pin_pitch)}]
  set step [expr {$tracks / [llength $names]}]
  set first [expr {20 + ($tracks - $step * ([llength $names] - 1)) / 2}]
  set index 0
  foreach pin $names {
    set x [expr {0.012 + ($first + $index * $step) * $pin_pitch}]
    if {$edge eq "north"} {
      set shape [list $pin_layer [expr {$x - $pin_width / 2}] [expr {$lane_height - $pin_depth}] \
        [expr {$x + $pin_width / 2}] $lane_height]
    } else {
      set shape [list $pin_layer [expr {$x - $pin_width / 2}] 0.0 [expr {$x + $pin_width / 2}] $pin_depth]
    }
    if {[dict exists $def_pins $pin]} {
      set shape [dict get $def_pins $pin]
    } elseif {[dict size $def_pins] > 0} {
      error "lane pin $pin is not in $::env(LANE_PIN_DEF)"
    }
    set pin_shape($pin) $shape
    incr index
  }
}

# LEF
set lef [open [file join $out_dir mrdb_lane.lef] w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO mrdb_lane"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN mrdb_lane 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $lane_width $lane_height]
puts $lef "  SYMMETRY X Y ;"

foreach {name width dir side clock group} $ports {
  set use [expr {$name in $clocks ? "CLOCK" : "SIGNAL"}]
  foreach pin [bits $name $width] {
    lassign $pin_shape($pin) layer x0 y0 x1 y1
    puts $lef "  PIN $pin"
    puts $lef "    DIRECTION [string toupper $dir] ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
    puts $lef "    END"
    puts $lef "  END $pin"
  }
}

# Supply pins: M6 pairs every 5.4 um, as the lane grid's top layer
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M6 ;"
  for {set y $offset} {$y + 0.288 < $lane_height} {set y [expr {$y + 5.4}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $lane_width [expr {$y + 0.288}]]
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# The lane routes M1 to M6, so the top crosses it on M7 only.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M6} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $lane_width $lane_height]
}
puts $lef "    LAYER M5 ;"
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" [expr {$pin_depth + 0.1}] $lane_width [expr {$lane_height - $pin_depth - 0.1}]]
puts $lef "  END"
puts $lef "END mrdb_lane"
puts $lef "END LIBRARY"
close $lef

# Liberty
set lib [open [file join $out_dir mrdb_lane.lib] w]
puts $lib "library (mrdb_lane_budget) {"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ps\" ;"
puts $lib "  voltage_unit : \"1V\" ;"
puts $lib "  current_unit : \"1mA\" ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
puts $lib "  leakage_power_unit : \"1nW\" ;"
puts $lib "  capacitive_load_unit (1, ff) ;"
puts $lib "  voltage_map (VDD, 0.63) ;"
puts $lib "  voltage_map (VSS, 0) ;"
puts $lib "  nom_process : 1 ;"
puts $lib "  nom_voltage : 0.63 ;"
puts $lib "  nom_temperature : 100 ;"
puts $lib "  operating_conditions (SS) {"
puts $lib "    process : 1 ;"
puts $lib "    voltage : 0.63 ;"
puts $lib "    temperature : 100 ;"
puts $lib "  }"
puts $lib "  default_operating_conditions : SS ;"
puts $lib "  input_threshold_pct_rise : 50 ;"
puts $lib "  input_threshold_pct_fall : 50 ;"
puts $lib "  output_threshold_pct_rise : 50 ;"
puts $lib "  output_threshold_pct_fall : 50 ;"
puts $lib "  slew_lower_threshold_pct_rise : 10 ;"
puts $lib "  slew_lower_threshold_pct_fall : 10 ;"
puts $lib "  slew_upper_threshold_pct_rise : 90 ;"
puts $lib "  slew_upper_threshold_pct_fall : 90 ;"
puts $lib "  slew_derate_from_library : 1 ;"
set widths {}
foreach {name width dir side clock group} $ports {
  if {$width > 1 && $width ni $widths} {
    lappend widths $width
    puts $lib "  type (bus$width) {"
    puts $lib "    base_type : array ;"
    puts $lib "    data_type : bit ;"
    puts $lib "    bit_width : $width ;"
    puts $lib "    bit_from : [expr {$width - 1}] ;"
    puts $lib "    bit_to : 0 ;"
    puts $lib "    downto : true ;"
    puts $lib "  }"
  }
}
# The output driver is taken as about a BUFx4 at SS (ps per fF of load).
puts $lib "  lu_table_template (load) {"
puts $lib "    variable_1 : total_output_net_capacitance ;"
puts $lib "    index_1 (\"1, 100\") ;"
puts $lib "  }"
puts $lib "  cell (mrdb_lane) {"
puts $lib [format "    area : %.3f ;" [expr {$lane_width * $lane_height}]]
puts $lib "    is_macro_cell : true ;"
puts $lib "    dont_touch : true ;"
puts $lib "    dont_use : true ;"
puts $lib "    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }"
puts $lib "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }"

proc scalar {group value} {
  return "$group (scalar) { values (\"$value\") ; }"
}

proc by_load {group base slope} {
  set low [expr {$base + $slope}]
  set high [expr {$base + 100 * $slope}]
  return "$group (load) { index_1 (\"1, 100\") ; values (\"$low, $high\") ; }"
}

foreach {name width dir side clock group} $ports {
  if {$width > 1} {
    puts $lib "    bus ($name) \{"
    puts $lib "      bus_type : bus$width ;"
  } else {
    puts $lib "    pin ($name) \{"
  }
  puts $lib "      direction : $dir ;"
  puts $lib "      related_power_pin : VDD ;"
  puts $lib "      related_ground_pin : VSS ;"
  if {$name in $clocks} {
    puts $lib "      clock : true ;"
    puts $lib "      capacitance : $pin_cap ;"
  } elseif {$dir eq "input"} {
    set setup $figure($group)
    puts $lib "      capacitance : $pin_cap ;"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"$clock\" ;"
    puts $lib "        timing_type : setup_rising ;"
    puts $lib "        [scalar rise_constraint $setup]"
    puts $lib "        [scalar fall_constraint $setup]"
    puts $lib "      }"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"$clock\" ;"
    puts $lib "        timing_type : hold_rising ;"
    puts $lib "        [scalar rise_constraint $hold]"
    puts $lib "        [scalar fall_constraint $hold]"
    puts $lib "      }"
  } else {
    # The budget holds with the lane's 5 fF load and its own derate, so the
    # view leaves both out of the table to avoid counting them twice.
    set delay [format %.1f [expr {($figure($group) - 5 * $output_drive) / $late_derate}]]
    puts $lib "      max_capacitance : 60 ;"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"$clock\" ;"
    puts $lib "        timing_type : rising_edge ;"
    puts $lib "        [by_load cell_rise $delay $output_drive]"
    puts $lib "        [by_load cell_fall $delay $output_drive]"
    puts $lib "        [by_load rise_transition $output_slew [expr {2 * $output_drive}]]"
    puts $lib "        [by_load fall_transition $output_slew [expr {2 * $output_drive}]]"
    puts $lib "      }"
  }
  puts $lib "    \}"
}
puts $lib "  }"
puts $lib "}"
close $lib

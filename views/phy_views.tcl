# Black-box LEF and Liberty of the host PHY and the two pseudo-channel PHYs
#
# Usage: tclsh views/phy_views.tcl [folder] (writes phy_host.*, phy_pc0.* and
# phy_pc1.* into views/, or into the folder given)
#
# The PHYs abut the core, so their facing pins fix the core's pins. Each lane
# has 18 pins in this order, west to east: write data bits 0 to 7, the
# strobe, read data bits 0 to 7, then the drive enable.

set out_dir [expr {$argc > 0 ? [lindex $argv 0] : [file dirname [info script]]}]
file mkdir $out_dir

# Geometry in um
set die_width 340.200
set phy_height 40.000
set lane_slot 41.040
set channel 11.880
set host_pitch 2.160
set centre_pitch 0.576
set pc_pitch 1.152
set track 0.048
set pin_width 0.024
set pin_depth 0.300

proc on_track {x} {
  global track
  format %.3f [expr {round($x / $track) * $track}]
}

proc lane_pins {write strobe read enable lane} {
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "$write\[[expr {8 * $lane + $bit}]\]"
  }
  lappend names $strobe
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "$read\[[expr {8 * $lane + $bit}]\]"
  }
  lappend names "$enable\[$lane\]"
  return $names
}

# Pins spread at a pitch, centred in a slot: name -> x
proc spread {names start width pitch} {
  set span [expr {([llength $names] - 1) * $pitch}]
  set first [expr {$start + ($width - $span) / 2.0}]
  set placed {}
  set index 0
  foreach name $names {
    lappend placed $name [on_track [expr {$first + $index * $pitch}]]
    incr index
  }
  return $placed
}

# Host PHY: lanes 0 to 3, the centre channel, lanes 4 to 7
set host {}
for {set lane 0} {$lane < 8} {incr lane} {
  set start [expr {$lane * $lane_slot + ($lane >= 4 ? $channel : 0.0)}]
  set names [lane_pins host_wdata hwck_$lane host_rdata host_rdata_en $lane]
  lappend host {*}[spread $names $start $lane_slot $host_pitch]
}
set centre {}
for {set bit 0} {$bit < 8} {incr bit} { lappend centre "cmd_word\[$bit\]" }
lappend centre core_clk_mr core_clk_1n
for {set bit 8} {$bit < 16} {incr bit} { lappend centre "cmd_word\[$bit\]" }
lappend host {*}[spread $centre [expr {4 * $lane_slot}] $channel $centre_pitch]

# Pseudo-channel PHYs: each spans half the die, lanes 0 to 7 west to east
set pc_width [expr {$die_width / 2.0}]
set pc_slot [expr {$pc_width / 8.0}]
foreach channel_name {pc0 pc1} strobe {rck0 rck1} {
  set pins($channel_name) {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set names [lane_pins ${channel_name}_wdata ${strobe}_$lane ${channel_name}_rdata ${channel_name}_wdata_en $lane]
    lappend pins($channel_name) {*}[spread $names [expr {$lane * $pc_slot}] $pc_slot $pc_pitch]
  }
}

# Direction seen from the PHY
proc direction {name} {
  if {[regexp {^(host_rdata|pc[01]_wdata)} $name]} {
    return INPUT
  }
  return OUTPUT
}

proc write_lef {path cell width pins edge} {
  global phy_height pin_width pin_depth
  set file [open $path w]
  puts $file "# Written by views/phy_views.tcl; edit that script, not this file"
  puts $file "VERSION 5.8 ;"
  puts $file "BUSBITCHARS \"\[\]\" ;"
  puts $file "DIVIDERCHAR \"/\" ;"
  puts $file ""
  puts $file "MACRO $cell"
  puts $file "  CLASS BLOCK ;"
  puts $file "  ORIGIN 0 0 ;"
  puts $file "  FOREIGN $cell 0 0 ;"
  puts $file [format "  SIZE %.3f BY %.3f ;" $width $phy_height]
  puts $file "  SYMMETRY X Y ;"
  if {$edge eq "south"} {
    set y0 0.000
    set y1 [format %.3f $pin_depth]
  } else {
    set y0 [format %.3f [expr {$phy_height - $pin_depth}]]
    set y1 [format %.3f $phy_height]
  }
  foreach {name x} $pins {
    set use [expr {[regexp {^(hwck|rck|core_clk)} $name] ? "CLOCK" : "SIGNAL"}]
    puts $file "  PIN $name"
    puts $file "    DIRECTION [direction $name] ;"
    puts $file "    USE $use ;"
    puts $file "    PORT"
    puts $file "      LAYER M5 ;"
    puts $file [format "        RECT %.3f %s %.3f %s ;" [expr {$x - $pin_width / 2.0}] $y0 [expr {$x + $pin_width / 2.0}] $y1]
    puts $file "    END"
    puts $file "  END $name"
  }
  puts $file "  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    puts $file "    LAYER $layer ;"
    puts $file [format "      RECT 0.000 %.3f %.3f %.3f ;" \
      [expr {$edge eq "south" ? $pin_depth + 0.1 : 0.0}] $width \
      [expr {$edge eq "south" ? $phy_height : $phy_height - $pin_depth - 0.1}]]
  }
  puts $file "  END"
  puts $file "END $cell"
  puts $file ""
  puts $file "END LIBRARY"
  close $file
}

# Liberty: pins and loads only. Each PHY input loads a core output with the
# 5 fF of the port budgets. The data-to-strobe timing is the port budgets',
# counted from the core's own registers, so the view has no arcs.
proc write_lib {path cell pins} {
  set file [open $path w]
  puts $file "/* Written by views/phy_views.tcl; edit that script, not this file */"
  puts $file "library ($cell) {"
  puts $file "  delay_model : table_lookup ;"
  puts $file "  time_unit : \"1ps\" ;"
  puts $file "  voltage_unit : \"1V\" ;"
  puts $file "  current_unit : \"1mA\" ;"
  puts $file "  pulling_resistance_unit : \"1kohm\" ;"
  puts $file "  leakage_power_unit : \"1nW\" ;"
  puts $file "  capacitive_load_unit (1, ff) ;"
  puts $file "  nom_process : 1 ;"
  puts $file "  nom_voltage : 0.63 ;"
  puts $file "  nom_temperature : 100 ;"
  puts $file "  default_max_transition : 60 ;"
  puts $file "  cell ($cell) {"
  puts $file "    dont_use : true ;"
  puts $file "    dont_touch : true ;"
  puts $file "    interface_timing : true ;"
  foreach {name x} $pins {
    set way [string tolower [direction $name]]
    puts $file "    pin (\"$name\") {"
    puts $file "      direction : $way ;"
    if {[regexp {^(hwck|rck|core_clk)} $name]} {
      puts $file "      clock : true ;"
    }
    if {$way eq "input"} {
      puts $file "      capacitance : 5 ;"
    } else {
      puts $file "      max_capacitance : 20 ;"
    }
    puts $file "    }"
  }
  puts $file "  }"
  puts $file "}"
  close $file
}

write_lef [file join $out_dir phy_host.lef] phy_host $die_width $host south
write_lib [file join $out_dir phy_host.lib] phy_host $host
write_lef [file join $out_dir phy_pc0.lef] phy_pc0 $pc_width $pins(pc0) north
write_lib [file join $out_dir phy_pc0.lib] phy_pc0 $pins(pc0)
write_lef [file join $out_dir phy_pc1.lef] phy_pc1 $pc_width $pins(pc1) north
write_lib [file join $out_dir phy_pc1.lib] phy_pc1 $pins(pc1)

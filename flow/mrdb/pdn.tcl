# Top power grid: cell rails in the band, M7 to M9 mesh over the whole die

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# We assume the chip's bumps land on M9 at 50 um for each rail, VDD and VSS
# offset by 25 um, in rows 50 um apart, on a grid that starts 20 um from the
# die's south-west corner. Each bump column gets an M9 strap centred on it.
set bump_pitch 50.0
set bump_first 20.0
set m9_width 1.6

# Core grid
# M8 and M7 spread the bump current over the die, and M5 and M6 reach down
# to the rails in the band and the channel. The band's current runs east or
# west along M8 to its rail's nearest M9 column, up to 25 um away, so M8
# stands at 5.4 um, twice as dense as M7. No signal routes on M8.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
  -pitch $bump_pitch -offset $bump_first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break V6 and V8 spacing, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells mrdb_lane \
  -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M4 supply pins, reached by straps up to M7 over the macro
# The SRAM is narrower than the core's M7 pitch, so it gets M7 straps of
# its own for both rails. Over an SRAM only M6 runs east to west, and every
# wire between the centre and the western lanes crosses there, so M6 takes
# three strap pairs, 10.8 um apart (36 of the 446 tracks over the macro).
# With two pairs 21.6 um apart the pins halfway between them drew their
# current along 10.8 um of the 0.12 um M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.673
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

# Feed points
# The IR analysis feeds each rail at the bumps that land on its M9 straps,
# each bump at nine points 2 um apart along the 16 um of strap under its
# pad. They are read back from the grid as drawn and written as the [power]
# sources of the sign-off configuration.
set pad_points {-8 -6 -4 -2 0 2 4 6 8}
set sources [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$db_block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      for {set y $bump_first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        if {$y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
          foreach step $pad_points {
            dict lappend sources $name [format {["M9", %.1f, %.1f]} $x [expr {$y + $step}]]
          }
        }
      }
    }
  }
}
set file [open $::env(FLOW_ROOT)/floorplan/power_sources.toml w]
dict for {name points} $sources {
  puts $file "sources.$name = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
  puts "$name: [llength $points] feed points"
}
close $file


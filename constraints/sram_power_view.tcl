# SRAM Liberty for power and IR, without the macro's internal power
#
# The specification counts each SRAM at 3 mW, which sign-off adds per
# instance. The kit's view also charges 1.345 pJ on every clock edge, about
# 5.9 mW at 1.1 GHz, so we drop its internal_power groups to avoid counting
# the SRAM twice. Timing, pins and leakage stay as the kit gives them.
#
# Usage: tclsh constraints/sram_power_view.tcl OUTPUT.lib

set source $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
set target [lindex $argv 0]

set file [open $source]
set text [read $file]
close $file

# Remove each internal_power group with its nested braces
set kept ""
set position 0
set removed 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
  lassign $match start open_end
  append kept [string range $text $position [expr {$start - 1}]]
  set depth 1
  set index [expr {$open_end + 1}]
  while {$depth > 0} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
      "" { error "unbalanced braces in $source" }
    }
    incr index
  }
  set position $index
  incr removed
}
append kept [string range $text $position end]

if {$removed == 0} {
  error "no internal_power group found in $source"
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $kept
close $file
puts "$target: $removed internal_power groups removed"

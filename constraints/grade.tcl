# Constraints of a speed grade, written from the 8800 grade's own files
#
# Usage: tclsh constraints/grade.tcl GRADE [FOLDER]
#
# Only the MR clock differs between grades, so each grade file is an 8800
# file with the settings and lines below put in. Each must match once.

set grades {
  9600 {
    mrdb_mr_9600 {
      source mrdb_mr
      title {(1.2 GHz, speed grade 9600)}
      settings {period 833 setup_margin 32 host_delay 305 dram_delay 295 command_delay 370}
    }
    mrdb_1n_9600 {
      source mrdb_1n
      title {(800 MHz, speed grade 9600)}
      lines {
        {create_clock -name core_clk_mr -period 909 [get_ports core_clk_mr]}
        {create_clock -name core_clk_mr -period 833 [get_ports core_clk_mr]}
        {set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk_1n] -to [get_clocks core_clk_mr]}
        {set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk_1n] -to [get_clocks core_clk_mr]}
      }
    }
    mrdb_lane_mr_9600 {
      source mrdb_lane_mr
      title {(1.2 GHz, speed grade 9600)}
      settings {period 833 setup_margin 32 host_delay 335 dram_delay 465 sram_input 700
                register_input 460 broadcast_input 300 top_output 460}
      lines {
        {set_input_delay {*}$core -min 0 $sram_inputs}
        {# The SRAM read data comes no earlier than the macro's 218 ps clock to
# output, less its 10% derate. Half of that is taken as the earliest
# arrival, so that the lane puts no hold buffers on these inputs.
set_input_delay {*}$core -min 100 $sram_inputs}
      }
    }
    mrdb_lane_1n_9600 {
      source mrdb_lane_1n
      title {(800 MHz, speed grade 9600)}
      lines {
        {set_input_delay {*}$core -min 0 $sram_inputs}
        {# The grade 9600 lane has no hold buffers on the SRAM inputs. The read
# data comes no earlier than the macro's 218 ps clock to output, less its
# 10% derate, and half of that is taken as the earliest arrival.
set_input_delay {*}$core -min 100 $sram_inputs}
      }
    }
    mrdb_lane_shift_9600 {
      source mrdb_lane_shift
      title {(100 MHz, speed grade 9600)}
      lines {
        {set_input_delay {*}$scan -min 0 $inputs}
        {set_input_delay {*}$scan -min 0 $inputs
# The grade 9600 lane has no hold buffers on the SRAM inputs. The read
# data comes no earlier than the macro's 218 ps clock to output, less its
# 10% derate, and half of that is taken as the earliest arrival.
set_input_delay {*}$scan -min 100 [get_ports {rd_slice[*] pc0_wr_slice[*] pc1_wr_slice[*]}]}
      }
    }
    mrdb_lane_mr_9600_at_8800 {
      source mrdb_lane_mr
      title {(1.1 GHz, the speed grade 9600 lane held to the 8800 grade)}
      lines {
        {set_input_delay {*}$core -min 0 $sram_inputs}
        {# The grade 9600 lane has no hold buffers on the SRAM inputs. The read
# data comes no earlier than the macro's 218 ps clock to output, less its
# 10% derate, and half of that is taken as the earliest arrival.
set_input_delay {*}$core -min 100 $sram_inputs}
      }
    }
  }
}

set here [file dirname [info script]]
set grade [lindex $argv 0]
set folder [expr {[llength $argv] > 1 ? [lindex $argv 1] : $here}]
if {![dict exists $grades $grade]} {
  puts stderr "unknown grade '$grade'; known: [dict keys $grades]"
  exit 1
}
file mkdir $folder

dict for {name entry} [dict get $grades $grade] {
  set source [dict get $entry source]
  set file [open $here/$source.sdc]
  set text [string trimright [read $file] \n]
  close $file

  # Whole lines
  if {[dict exists $entry lines]} {
    foreach {old new} [dict get $entry lines] {
      set count [regsub -all -line "^[regsub -all {[][\\$*+?.(){}^|]} $old {\\&}]\$" $text [string map {\\ \\\\ & \\&} $new] text]
      if {$count != 1} {
        error "$source.sdc: '$old' is there $count times"
      }
    }
  }

  # Settings
  set settings [expr {[dict exists $entry settings] ? [dict get $entry settings] : {}}]
  dict for {variable value} $settings {
    set count [regsub -all -line "^set $variable \\S+\$" $text "set $variable $value" text]
    if {$count != 1} {
      error "$source.sdc: 'set $variable' is there $count times"
    }
  }

  # Title, then a line that names the source
  set lines [split $text \n]
  set title [lindex $lines 0]
  if {![regsub {\([^)]*\)} $title [dict get $entry title] title]} {
    error "$source.sdc: no rate in its title line"
  }
  set output [list $title "# Written by constraints/grade.tcl from $source.sdc: edit those, not this file." \
    {*}[lrange $lines 1 end]]

  set file [open $folder/$name.sdc w]
  puts $file [join $output \n]
  close $file
}

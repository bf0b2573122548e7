# Lane routing, fill and the final database
source $::env(FLOW_REPO)/flow/mrdb_lane/setup.tcl

set ::clock_tree_built 1
load_stage_corners cts {SS FF}
add_timing_mode shift $::env(FLOW_SHIFT_SDC) {SS FF}
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_ROOT)/route/reports
file mkdir $reports

# Global route
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# First synchronizer stages
# Hold repair in shift mode buffers the rising first stages of the Gray bits,
# but never the falling stage of bit 0, which captures half a scan period
# later. That stage also hangs on the inverter that drives the pointer logic,
# five to seven loads with slow edges, so bit 0 reaches it up to 115 ps ahead
# of the Gray bits at SS, where the estimate's error bound allows 15 ps.
# Each falling stage therefore gets an inverter of its own on the pointer
# flop's QN and a short chain of buffers. Every chain below is tried, and
# the one kept has the smallest worst skew over the six pairs of transitions
# that one strobe edge makes, late against late and early against early, at
# SS and FF. A whole buffer is 15 to 20 ps, so the size and threshold of the
# inverter and of the last buffer set the finer steps.
set skew_inverters {}
set skew_last_buffers {}
foreach vt_tag {R L} {
  foreach size {1 2 3} {
    lappend skew_inverters INVx${size}_ASAP7_75t_$vt_tag
  }
  foreach size {2 3 4 4f 5} {
    lappend skew_last_buffers BUFx${size}_ASAP7_75t_$vt_tag
  }
}
set skew_buffer BUFx2_ASAP7_75t_R
set skew_max_buffers 5
set skew_finalists 6

# Every buffer's fall lags its rise, by 3 to 6 ps at SS, and the Gray bits
# carry two or three hold buffers for shift mode, up to 12 ps in all, while
# bit 0's chain is shorter. At speed grade 9600 that left rck0 and rck1 at
# 14.0 and 13.0 ps against the limit of 15 with the best chains. There the
# Gray bits' hold buffers become the kit's hold cell, whose rise and fall
# differ by under 1 ps, and bit 0's chain may be built of it too.
set gray_hold_cell ""
set skew_body_buffers [list $skew_buffer]
if {$::env(FLOW_GRADE) eq "9600"} {
  set gray_hold_cell HB1xp67_ASAP7_75t_R
  lappend skew_body_buffers $gray_hold_cell
  set skew_finalists 16
}

# The Gray bits of one FIFO differ among themselves by up to 20 ps at SS,
# which alone uses most of the limit. Where no chain comes within the target,
# one Gray bit also gets a buffer before its stage to narrow that spread. The
# target leaves 7 ps for the difference between the global routes and the
# extraction.
set skew_target 8.0
set gray_buffers {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

proc falling_stage {fifo} {
  return [get_pins $fifo.u_sync_falling.u_stage/D]
}

proc gray_stage {fifo bit} {
  return [get_pins "$fifo.g_sync\\\[$bit\\\].u_sync.g_clear.u_first/D"]
}

# Arrivals from the strobe's rising edge at a pin, by scene, delay and sense
proc strobe_arrivals {strobe pin} {
  set arrivals [dict create]
  foreach scene {SS FF} {
    with_output_to_variable report { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($strobe \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $report -> min_rise max_rise min_fall max_fall]} {
      error "no arrival from $strobe at [get_full_name $pin] in $scene"
    }
    dict set arrivals $scene max rise $max_rise
    dict set arrivals $scene max fall $max_fall
    dict set arrivals $scene min rise $min_rise
    dict set arrivals $scene min fall $min_fall
  }
  return $arrivals
}

proc gray_arrivals {fifo strobe} {
  return [lmap bit {0 1 2} { strobe_arrivals $strobe [gray_stage $fifo $bit] }]
}

# Buffers that drive a Gray bit's first stage alone, back to the first cell
# that is not such a buffer
proc gray_hold_buffers {fifo bit} {
  set buffers {}
  set pin [gray_stage $fifo $bit]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend buffers [get_full_name $cell]
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $buffers
}

# Worst skew, bit 0 less the Gray bit, for each scene and delay, and the
# worst of all under "worst"
proc first_stage_skew {falling gray} {
  set skews [dict create worst 0.0]
  foreach scene {SS FF} {
    foreach delay {max min} {
      set skew 0.0
      foreach {bit_sense bit gray_sense} {rise 0 rise rise 0 fall fall 1 rise fall 1 fall fall 2 rise fall 2 fall} {
        set difference [expr {[dict get $falling $scene $delay $bit_sense] - [dict get [lindex $gray $bit] $scene $delay $gray_sense]}]
        if {abs($difference) > abs($skew)} {
          set skew $difference
        }
      }
      dict set skews "$scene $delay" $skew
      if {abs($skew) > abs([dict get $skews worst])} {
        dict set skews worst $skew
      }
    }
  }
  return $skews
}

# Inverter on the pointer flop's QN that drives the falling stage alone
proc add_skew_inverter {fifo cell} {
  set layout [ord::get_db_block]
  set stage [$layout findInst $fifo.u_sync_falling.u_stage]
  set flop [lindex [get_cells "$fifo.write_pointer\\\[0\\\]*"] 0]
  set pointer [[$layout findInst [get_full_name $flop]] findITerm QN]
  set inverter [odb::dbInst_create $layout [[ord::get_db] findMaster $cell] ${fifo}_skew_inverter]
  [$inverter findITerm A] connect [$pointer getNet]
  set output [odb::dbNet_create $layout ${fifo}_skew_bit0]
  [$inverter findITerm Y] connect $output
  [$stage findITerm D] disconnect
  [$stage findITerm D] connect $output
  lassign [$stage getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
}

# Buffer before a stage's input, placed on the stage for detailed placement
# to legalize; returns its name
proc add_stage_buffer {pin cell name} {
  set layout [ord::get_db_block]
  set dbu [$layout getDbUnitsPerMicron]
  lassign [[$layout findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
  return [get_full_name $buffer]
}

proc describe_chain {chain gray_option} {
  global skew_buffer
  lassign $chain inverter_cell buffers last_buffer body
  set text "[regsub {_ASAP7_75t} $inverter_cell {}] and $buffers buffers"
  if {$buffers > 1 && $body ne $skew_buffer} {
    append text " of [regsub {_ASAP7_75t} $body {}]"
  }
  if {$buffers > 0} {
    append text " (last [regsub {_ASAP7_75t} $last_buffer {}])"
  }
  if {$gray_option ne ""} {
    lassign $gray_option bit cell
    append text ", [regsub {_ASAP7_75t} $cell {}] on Gray bit $bit"
  }
  return $text
}

# A chain on the FIFO's own inverter, legalized and routed
proc apply_first_stage_chain {fifo chain gray_option} {
  lassign $chain inverter_cell count last_buffer body
  global_route -start_incremental
  replace_cell ${fifo}_skew_inverter $inverter_cell
  for {set index 1} {$index <= $count} {incr index} {
    add_stage_buffer [falling_stage $fifo] [expr {$index == $count ? $last_buffer : $body}] ${fifo}_skew
  }
  if {$gray_option ne ""} {
    lassign $gray_option bit cell
    add_stage_buffer [gray_stage $fifo $bit] $cell ${fifo}_gray_skew
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

foreach {fifo strobe} {u_fifo_hwck hwck u_fifo_rck0 rck0 u_fifo_rck1 rck1} {
  # Gray bits' hold buffers as hold cells
  if {$gray_hold_cell ne ""} {
    set swapped 0
    global_route -start_incremental
    foreach bit {0 1 2} {
      foreach buffer [gray_hold_buffers $fifo $bit] {
        replace_cell $buffer $gray_hold_cell
        incr swapped
      }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "$fifo: $swapped hold buffers of the Gray bits made $gray_hold_cell"
  }

  set gray [gray_arrivals $fifo $strobe]
  set before [first_stage_skew [strobe_arrivals $strobe [falling_stage $fifo]] $gray]

  # Own inverter, routed
  global_route -start_incremental
  add_skew_inverter $fifo [lindex $skew_inverters 0]
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Arrivals at the falling stage for every chain
  # Buffers are only added and resized here, which keeps the timing
  # incremental, and the trial takes them all back.
  # Each body cell has chains of its own, from two buffers on where it is
  # not the plain buffer.
  set chains {}
  foreach body $skew_body_buffers {
    begin_trial
    set buffers {}
    for {set count [expr {$body eq $skew_buffer ? 0 : 2}]} {$count <= $skew_max_buffers} {incr count} {
      if {$count > 0} {
        if {[llength $buffers] > 0} {
          replace_cell [lindex $buffers end] $body
        }
        lappend buffers [add_stage_buffer [falling_stage $fifo] $body ${fifo}_skew]
        if {[llength $buffers] < $count} {
          lappend buffers [add_stage_buffer [falling_stage $fifo] $body ${fifo}_skew]
        }
      }
      foreach inverter_cell $skew_inverters {
        replace_cell ${fifo}_skew_inverter $inverter_cell
        foreach last_buffer [expr {$count == 0 ? {{}} : $skew_last_buffers}] {
          if {$count > 0} {
            replace_cell [lindex $buffers end] $last_buffer
          }
          lappend chains [list $inverter_cell $count $last_buffer $body] [strobe_arrivals $strobe [falling_stage $fifo]]
        }
      }
    }
    end_trial -undo
  }

  # Arrivals at the Gray stages with a buffer before each
  # Each Gray bit has a path of its own, so all three are buffered at once.
  set gray_options [list {} $gray]
  begin_trial
  set buffers [lmap bit {0 1 2} { add_stage_buffer [gray_stage $fifo $bit] [lindex $gray_buffers 0] ${fifo}_gray_skew }]
  foreach cell $gray_buffers {
    foreach buffer $buffers {
      replace_cell $buffer $cell
    }
    set buffered [gray_arrivals $fifo $strobe]
    foreach bit {0 1 2} {
      lappend gray_options [list $bit $cell] [lreplace $gray $bit $bit [lindex $buffered $bit]]
    }
  }
  end_trial -undo

  # Candidates by their skew in the search
  # A Gray buffer is only taken where no chain alone meets the target.
  set scored {}
  foreach {gray_option gray_case} $gray_options {
    if {$gray_option ne "" && [lindex $scored 0 0] <= $skew_target} {
      break
    }
    foreach {chain falling} $chains {
      set skew [first_stage_skew $falling $gray_case]
      lappend scored [list [expr {abs([dict get $skew worst])}] $chain $gray_option]
    }
    set scored [lsort -real -index 0 $scored]
  }

  # The search stacks the new cells on their stage without wires, which
  # puts bit 0 up to 5 ps early. The best few candidates are therefore
  # placed, routed and timed again, and the best of them is kept.
  set best ""
  foreach entry [lrange $scored 0 [expr {$skew_finalists - 1}]] {
    lassign $entry search_skew chain gray_option
    begin_trial
    apply_first_stage_chain $fifo $chain $gray_option
    set skew [first_stage_skew [strobe_arrivals $strobe [falling_stage $fifo]] [gray_arrivals $fifo $strobe]]
    end_trial -undo
    puts [format "%s: finalist %s, %.1f ps in the search, %.1f ps routed" $fifo [describe_chain $chain $gray_option] \
      $search_skew [dict get $skew worst]]
    if {$best eq "" || abs([dict get $skew worst]) < abs([dict get $best_skew worst])} {
      set best [list $chain $gray_option]
      set best_skew $skew
    }
  }

  # Chosen chain
  apply_first_stage_chain $fifo {*}$best
  set after [first_stage_skew [strobe_arrivals $strobe [falling_stage $fifo]] [gray_arrivals $fifo $strobe]]
  puts [format "%s: first-stage skew %.1f ps, %.1f ps with %s (SS late %.1f, early %.1f, FF late %.1f, early %.1f; %d chains, %d Gray options, %d routed)" \
    $fifo [dict get $before worst] [dict get $after worst] [describe_chain {*}$best] \
    [dict get $after "SS max"] [dict get $after "SS min"] [dict get $after "FF max"] [dict get $after "FF min"] \
    [expr {[llength $chains] / 2}] [expr {[llength $gray_options] / 2 - 1}] $skew_finalists]
}

report_stage_timing route

# Antennas
# The kit's LEF has no antenna rules, so this only confirms that.
check_antennas

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas

# Fill
# Every row is filled around the taps, with spacers alone. Decap cells placed
# after routing could break spacing to the wires above them.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage route

# Final views
# The database and DEF are written before extraction, which would drop the
# router's patches.
save_stage final

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_ROOT)/final/$block.spef
read_spef $::env(FLOW_ROOT)/final/$block.spef
report_stage_timing final
report_clock_tree final

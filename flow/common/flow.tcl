# Shared procedures of the layout scripts

set platform $::env(FLOW_PLATFORM)
set block $::env(FLOW_BLOCK)

# Technology, cell views and Liberty of one corner
proc read_platform {corner} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt_tag $::env(FLOW_VT_TAGS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  read_corner_liberty $corner
}

proc read_corner_liberty {corner {scene ""}} {
  global platform
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $::env(FLOW_VT) {
    foreach group {SIMPLE INVBUF AO OA} {
      read_liberty {*}$options [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty {*}$options $lib
  }
}

# Wire values
# The platform estimates clock wire at 51 ohm/um. Clock trees are routed on
# M5 (19 ohm/um), so clock nets take M5's values.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Timing setup of a saved stage
# The derates are the 5% OCV of sign-off, early and late, on cells and nets.
proc load_timing {{mode ""}} {
  read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $::env(FLOW_SDC)
  set_wire_values
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Open the database of an earlier stage
proc load_stage {stage} {
  global block
  read_db $::env(FLOW_ROOT)/$stage/$block.odb
  read_corner_liberty SS
  load_timing
}

# Open a stage with the slow and fast corners, for hold repair at both
# Each corner is named as its Liberty files end.
proc load_stage_corners {stage corners} {
  global block
  read_db $::env(FLOW_ROOT)/$stage/$block.odb
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_liberty $corner $corner
  }
  load_timing mr
}

# A second mode at the same corners, so that repair sees both
# The scenes are made before the constraints are read, because the port
# budgets measure the tree in the scenes of their own mode.
proc add_timing_mode {mode sdc corners} {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [lmap lib [get_libs *_${corner}_*] { get_name $lib }]
  }
  read_sdc -mode $mode $sdc
  set_mode mr
}

# Database, DEF and netlist of a stage
proc save_stage {stage} {
  global block
  set folder $::env(FLOW_ROOT)/$stage
  file mkdir $folder
  global_connect
  write_db $folder/$block.odb
  write_def $folder/$block.def
  write_verilog -remove_cells [physical_cells] $folder/$block.v
}

# Cells with no logic, left out of netlists
proc physical_cells {} {
  set names [tap_cells]
  foreach vt_tag $::env(FLOW_VT_TAGS) {
    lappend names FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag
  }
  return $names
}

proc tap_cells {} {
  return [lmap vt_tag $::env(FLOW_VT_TAGS) { string cat TAPCELL_ASAP7_75t_$vt_tag }]
}

# Setup timing at the slow corner, written to the stage's reports
proc report_stage_timing {stage} {
  set folder $::env(FLOW_ROOT)/$stage/reports
  file mkdir $folder
  report_worst_slack -max -digits 1 > $folder/worst_slack.txt
  report_tns -digits 1 > $folder/tns.txt
  report_worst_slack -min -digits 1 > $folder/worst_hold.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/setup_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/design_rules.txt
  report_design_area > $folder/area.txt
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min]]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts "corner $name"
    report_checks -path_delay max -corner $name -group_path_count 1 -format summary -digits 1
    report_checks -path_delay min -corner $name -group_path_count 1 -format summary -digits 1
  }
}

# Insertion and skew of every clock at each corner
proc report_clock_tree {stage} {
  set folder $::env(FLOW_ROOT)/$stage/reports
  file mkdir $folder
  report_clock_skew -setup -digits 1 > $folder/clock_skew.txt
  report_clock_skew -hold -digits 1 >> $folder/clock_skew.txt
  report_clock_latency -digits 1 > $folder/clock_latency.txt
  puts [read [set file [open $folder/clock_skew.txt]]]
  close $file
}

# Scan flop of the same drive that replaces a flop, or nothing
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_$suffix"
  }
  return ""
}

# Options of add_pdn_stripe from a dictionary of strap sizes
proc strap_options {strap} {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

# Scan helpers

# Net of a port, made if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc expand_bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$name\\\[*\\\]" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return $bits
}

# Root of a clock net: a port, or the first cell that is neither a buffer,
# an inverter nor a clock gate
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Chains for each clock group: as few as the limit allows, then one more at
# a time to the group with the longest chains until every port is used
proc chain_shares {groups total limit} {
  set shares [dict create]
  set given 0
  dict for {root members} $groups {
    set share [expr {int(ceil(double([llength $members]) / $limit))}]
    dict set shares $root $share
    incr given $share
  }
  while {$given < $total} {
    set longest ""
    set longest_length 0
    dict for {root members} $groups {
      set length [expr {double([llength $members]) / [dict get $shares $root]}]
      if {$length > $longest_length && [dict get $shares $root] < [llength $members]} {
        set longest $root
        set longest_length $length
      }
    }
    if {$longest eq ""} {
      break
    }
    dict incr shares $longest
    incr given
  }
  if {$given > $total} {
    error "the clock groups need $given chains, more than the $total ports"
  }
  return $shares
}

proc compare_length {first second} {
  return [expr {[llength $first] - [llength $second]}]
}

# Lockup latch after a flop: clocked by the flop's own clock, placed on it
proc insert_lockup {flop source number} {
  global lockup_latch
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_$number]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $source
  set output [odb::dbNet_create $block scan_lockup_${number}_q]
  [$latch findITerm Q] connect $output
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Drive an output port from a net, in place of its tie-off
proc connect_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old
  }
  $bterm connect $net
}

# Remove the buffers and tie cells that drove only a net that is now unread
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# Drivers and loads of a net after repair
# A lone port buffer is looked through.
proc report_net_fanout {stage name} {
  set net [[ord::get_db_block] findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set port_buffer [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
      set net [[$port_buffer findITerm Y] getNet]
    }
  }
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
          incr buffers
        }
      }
    }
  }
  puts "$stage: $name drives [llength [$net getITerms]] pins, $buffers of them buffers"
}

# Checks that a stage must pass: every endpoint constrained, a legal
# placement and every supply pin on its net
proc check_stage {stage} {
  set folder $::env(FLOW_ROOT)/$stage/reports
  set failures {}

  sta::redirect_file_begin $folder/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  sta::redirect_file_end
  set text [read [set file [open $folder/check_setup.txt]]]
  close $file
  if {[string trim $text] ne ""} {
    lappend failures "timing setup: [lindex [split [string trim $text] \n] 0]"
  }

  if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
  }

  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    lappend failures "supply: $floating supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply: $net: $message"
    }
  }

  set summary [open $folder/checks.txt w]
  foreach failure $failures {
    puts $summary "FAIL $failure"
  }
  if {[llength $failures] == 0} {
    puts $summary "PASS"
  }
  close $summary
  puts "$stage checks: [expr {[llength $failures] ? [join $failures {; }] : {pass}}]"
}

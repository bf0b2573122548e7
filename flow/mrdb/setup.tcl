# Top settings

source $::env(FLOW_REPO)/flow/common/flow.tcl

# Layers
# Signals stay on M2 to M7 and cross the lanes on M7 only. M8 and M9 carry
# the supply.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set band_density 0.45
set tap_distance 25

# Ports
set port_buffer BUFx4_ASAP7_75t_R
set clock_port_buffer BUFx8_ASAP7_75t_L

# The PLL pins feed the core mux, whose phase margin is 4.5 ps. BUFx8_L
# drives its fall 4.3 ps behind its rise into the clock gate at SS, and
# BUFx6f_L about 2 ps, which the mux's stages then undo.
set pll_port_buffer BUFx6f_ASAP7_75t_L

# Scan
set chain_limit 300
set lockup_latch DLLx1_ASAP7_75t_R

# Clock trees
# The trunk runs from the core mux down the centre channel and along the
# band, so it gets the larger buffers. The tree builder's skew bound keeps
# room for the lanes' own 40 ps inside the flat 100 ps.
set core_mux_output u_core_mux.u_scan_mux.u_mux
set apb_mux_output u_apb_clock_mux.u_mux
set apb_mux_scan_pin B1
set lane_scan_gate_format u_lane%d_scan_clock.u_and
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_sram_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 50
set sram_clock_pins {rclk wclk}

# Repair margins, ps
# Hold into the SRAMs needs about 50 ps at every corner, which repair pays
# with buffers in front of their pins. The margin on top is for flat timing.
set setup_margin 10
set hold_margin 15
set signoff_eco_setup_margin 40

# Routing and fill, time limits in seconds
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set route_time_limit 1200
set eco_route_time_limit 600

# Corners
# The fast SIMPLE cells come in two releases, and the older one matches the
# slow corner's.
# Stages from the tree on see the slow and the fast corner together, with
# each corner's own view of the macros (FLOW_MACRO_LIBS_SS, _FF).
proc read_top_liberty {corner} {
  global platform corner_libs
  set files {}
  foreach vt $::env(FLOW_VT) {
    foreach group {SIMPLE INVBUF AO OA} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files {*}$::env(FLOW_MACRO_LIBS_$corner)
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_libs $corner $files
}

# MR mode times the stage; the shift and 1N modes join it once the trees
# stand, so that hold repair sees the scan paths and the slower budgets too.
proc load_top_stage {stage} {
  global block
  define_corners SS FF
  read_top_liberty SS
  read_top_liberty FF
  read_db $::env(FLOW_ROOT)/$stage/$block.odb
  load_timing mr
  lane_flop_budgets
}

proc add_top_modes {} {
  global corner_libs
  foreach {mode sdc} [list shift $::env(FLOW_SHIFT_SDC) 1n $::env(FLOW_1N_SDC)] {
    set_mode $mode
    foreach corner {SS FF} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
    read_sdc -mode $mode $sdc
    if {$mode eq "1n"} {
      lane_flop_budgets
    }
  }
  set_mode mr
}

# Strobe-captured inputs counted from the lanes' flops
# The specification counts an input budget from the mean arrival at the
# capture flops, and flat timing does so too. The top sees a strobe's flops
# only as the lane's pin, which has no register behind it in the view, so
# the SDC's mean arrival falls back to the port, some 170 ps ahead of the
# flops, and the band wires of the PC read data came out up to 125 ps too
# slow in flat timing. Once the tree stands, the flow counts these inputs
# from the strobe at the lane pin plus the lane's own insertion (about
# 90 ps at SS, the view's clock tree path), in the mode whose constraints
# were read last.
set lane_strobe_insertion 100
proc lane_flop_budgets {} {
  global host_delay dram_delay lane_strobe_insertion
  foreach lane {0 1 2 3 4 5 6 7} {
    foreach {strobe pin delay bus} [list hwck_$lane hwck $host_delay host_wdata \
        rck0_$lane rck0 $dram_delay pc0_rdata rck1_$lane rck1 $dram_delay pc1_rdata] {
      set reference [list -clock $strobe]
      if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend reference -reference_pin [get_pins u_lane$lane/$pin]
      }
      set_input_delay {*}$reference -max [expr {$delay + $lane_strobe_insertion}] [lane_bits $bus $lane]
    }
  }
}

# Setup and hold at both corners, written to the stage's reports
proc report_corners {stage} {
  set folder $::env(FLOW_ROOT)/$stage/reports
  file mkdir $folder
  set summary [open $folder/corners.txt w]
  foreach corner {SS FF shift_SS shift_FF 1n_SS 1n_FF} {
    if {[catch {sta::find_corner $corner} scene] || $scene eq "NULL" || $scene eq ""} {
      continue
    }
    set figures {}
    foreach check {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $check]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
    }
    set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner {*}$figures]
    puts $summary $line
    puts $line
  }
  close $summary
  report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -digits 1 > $folder/hold_paths_ff.txt
  report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -fields {slew cap fanout} > $folder/setup_paths_ss.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/design_rules.txt
  report_design_area > $folder/area.txt
}

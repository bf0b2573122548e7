# Lane partition in MR mode (1.2 GHz, speed grade 9600). Times in ps, loads in fF.
# Written by constraints/grade.tcl from mrdb_lane_mr.sdc: edit those, not this file.

set period 833
set setup_margin 32
set hold_margin 10

# Port budgets toward the PHYs and the top
set host_delay 335
set dram_delay 465
set sram_input 700
set register_input 460
set broadcast_input 300
set top_output 460

# Core clock
create_clock -name core_clk -period $period [get_ports core_clk]

# Strobes
create_clock -name hwck -period $period [get_ports hwck]
create_clock -name rck0 -period $period [get_ports rck0]
create_clock -name rck1 -period $period [get_ports rck1]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Functional mode
# scan_mode low selects the strobe at each of the three strobe muxes and
# takes the reset synchronizers out of bypass.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Host PHY side
# A strobe-captured input counts from the strobe at the lane's pin, where the
# PHY's data and strobe arrive together, not from the strobe's mean arrival
# at the flops. The lane then carries the hold delay beside its capture flops,
# and the top adds none on its wires.
set_input_delay -clock hwck -max $host_delay [get_ports {host_wdata[*]}]
set_input_delay -clock hwck -min 0 [get_ports {host_wdata[*]}]
set host_outputs [get_ports {host_rdata[*] host_rdata_en}]
set_output_delay {*}$core -max $host_delay $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# DRAM PHY side
set_input_delay -clock rck0 -max $dram_delay [get_ports {pc0_rdata[*]}]
set_input_delay -clock rck0 -min 0 [get_ports {pc0_rdata[*]}]
set_input_delay -clock rck1 -max $dram_delay [get_ports {pc1_rdata[*]}]
set_input_delay -clock rck1 -min 0 [get_ports {pc1_rdata[*]}]
set dram_outputs [get_ports {pc0_wdata[*] pc0_wdata_en pc1_wdata[*] pc1_wdata_en}]
set_output_delay {*}$core -max $dram_delay $dram_outputs
set_output_delay {*}$core -min 0 $dram_outputs

# Top interface
set sram_inputs [get_ports {rd_slice[*] pc0_wr_slice[*] pc1_wr_slice[*]}]
set_input_delay {*}$core -max $sram_input $sram_inputs
# The SRAM read data comes no earlier than the macro's 218 ps clock to
# output, less its 10% derate. Half of that is taken as the earliest
# arrival, so that the lane puts no hold buffers on these inputs.
set_input_delay {*}$core -min 100 $sram_inputs
set register_inputs [get_ports {rank_* rd_valid pc0_wr_valid pc1_wr_valid recentre cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max $register_input $register_inputs
set_input_delay {*}$core -min 0 $register_inputs
set broadcast_inputs [get_ports {core_rst_n mode_mr}]
set_input_delay {*}$core -max $broadcast_input $broadcast_inputs
set_input_delay {*}$core -min 0 $broadcast_inputs
set top_outputs [get_ports {wr_slice[*] pc0_rd_slice[*] pc1_rd_slice[*] fifo_ready fifo_slip cfg_rdata[*] cfg_err}]
set_output_delay {*}$core -max $top_output $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Scan
# The chains carry no functional data here, and shift mode times them. The
# zero port delays only give the scan paths a clock, and one scan period
# bounds them in place of the core clock's check.
set_input_delay {*}$core 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core 0 [get_ports {scan_out[*]}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Strobe to core crossings
# Gray pointers and FIFO words cross into core_clk. One core period bounds
# the skew between pointer bits, and the words are held for several cycles.
foreach strobe {hwck rck0 rck1} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks $strobe] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $strobe] -to [get_clocks core_clk]
}

# Core to strobe crossings
# core_rst_n reaches the reset synchronizers of the strobe domains
# asynchronously. One strobe period bounds its assertion.
foreach strobe {hwck rck0 rck1} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $strobe]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $strobe]
}

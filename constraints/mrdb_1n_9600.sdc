# MRDB top in 1N mode (800 MHz, speed grade 9600). Times in ps, loads in fF.
# Written by constraints/grade.tcl from mrdb_1n.sdc: edit those, not this file.

set period 1250
set setup_margin 25
set hold_margin 10

# Port budgets of the specification
set host_delay 450
set dram_delay 440
set command_delay 550
set apb_delay 5500

# Core clock
# The core mux passes core_clk_1n, so the core tree is timed as that clock.
create_clock -name core_clk_1n -period $period [get_ports core_clk_1n]
# The MR PLL keeps running and clocks only its branch synchronizer in the
# core mux.
create_clock -name core_clk_mr -period 833 [get_ports core_clk_mr]

# Strobes
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name hwck_$lane -period $period [get_ports hwck_$lane]
  create_clock -name rck0_$lane -period $period [get_ports rck0_$lane]
  create_clock -name rck1_$lane -period $period [get_ports rck1_$lane]
}

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]
# core_clk_mr and apb_clk keep the 30 ps setup margin that every clock but
# the 800 MHz ones has.
set_clock_uncertainty -setup 30 [get_clocks {core_clk_mr apb_clk}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Functional mode
# scan_mode low passes the functional clock at the core, APB and strobe muxes
# and takes the reset synchronizers out of bypass.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_en]
# The MR branch of the core mux is closed. Its enable is held low, rather than
# the 1N enable high, because the timer passes no edge through a clock gate
# whose enable is held high.
set_case_analysis 0 [get_pins {u_core_mux.u_gate_mr.u_icg/ENA}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk_1n]

proc lane_bits {bus lane} {
  get_ports [lmap bit {0 1 2 3 4 5 6 7} { format "%s\[%d\]" $bus [expr {8 * $lane + $bit}] }]
}

# Host PHY side
foreach lane {0 1 2 3 4 5 6 7} {
  set strobe [at_mean_arrival hwck_$lane]
  set_input_delay {*}$strobe -max $host_delay [lane_bits host_wdata $lane]
  set_input_delay {*}$strobe -min 0 [lane_bits host_wdata $lane]
}
set host_outputs [get_ports {host_rdata[*] host_rdata_en[*]}]
set_output_delay {*}$core -max $host_delay $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# Command bus
set_input_delay {*}$core -max $command_delay [get_ports {cmd_word[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmd_word[*]}]

# DRAM PHY side
foreach lane {0 1 2 3 4 5 6 7} {
  set strobe [at_mean_arrival rck0_$lane]
  set_input_delay {*}$strobe -max $dram_delay [lane_bits pc0_rdata $lane]
  set_input_delay {*}$strobe -min 0 [lane_bits pc0_rdata $lane]
  set strobe [at_mean_arrival rck1_$lane]
  set_input_delay {*}$strobe -max $dram_delay [lane_bits pc1_rdata $lane]
  set_input_delay {*}$strobe -min 0 [lane_bits pc1_rdata $lane]
}
set dram_outputs [get_ports {pc0_wdata[*] pc0_wdata_en[*] pc1_wdata[*] pc1_wdata_en[*]}]
set_output_delay {*}$core -max $dram_delay $dram_outputs
set_output_delay {*}$core -min 0 $dram_outputs

# APB
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -max $apb_delay $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $apb_delay $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets
# Both resets assert asynchronously and are released by a synchronizer in
# each domain. One core period bounds the assertion to every synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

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

# APB bridge crossings
# Request and acknowledge cross through synchronizers, and address and data
# are held until the far side has answered. Each direction is bounded by one
# period of the capturing clock.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk_1n]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk_1n]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk_1n] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk_1n] -to [get_clocks apb_clk]

# Core mux crossings
# Each branch synchronizes its request and the other branch's enable in its
# own clock. Each direction is bounded by one period of the capturing clock.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk_1n] -to [get_clocks core_clk_mr]
set_false_path -hold -from [get_clocks core_clk_1n] -to [get_clocks core_clk_mr]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk_mr] -to [get_clocks core_clk_1n]
set_false_path -hold -from [get_clocks core_clk_mr] -to [get_clocks core_clk_1n]

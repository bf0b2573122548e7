# MRDB top in scan shift (100 MHz). Times in ps, loads in fF.

set period 10000
set port_delay 3000

# Scan clock
# scan_mode sends scan_clk through the core mux, the APB clock mux and the
# three strobe muxes of every lane, so it is the clock of every chain.
create_clock -name scan_clk -period $period [get_ports scan_clk]
# The PLL clocks reach only the branch synchronizers inside the core mux.
# They may be stopped in test, and are given the scan period so that those
# flops stay timed.
create_clock -name core_clk_mr -period $period [get_ports core_clk_mr]
create_clock -name core_clk_1n -period $period [get_ports core_clk_1n]

# Strobes
# Each lane's own strobe muxes pass scan_clk in shift, but they sit inside the
# lane's timing view, which knows only its strobe pins. The strobes are given
# the scan period so that those pins have a clock.
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name hwck_$lane -period $period [get_ports hwck_$lane]
  create_clock -name rck0_$lane -period $period [get_ports rck0_$lane]
  create_clock -name rck1_$lane -period $period [get_ports rck1_$lane]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Shift mode
# scan_mode high selects scan_clk at every clock mux and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Ports
set inputs [get_ports {host_wdata[*] pc0_rdata[*] pc1_rdata[*] cmd_word[*] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[*]}]
set_input_delay {*}$scan -max $port_delay $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max $port_delay [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Core mux crossings
# The branch synchronizers take the clock select from scan_clk registers and
# each other's enable. Each path is bounded by one scan period.
set_max_delay $period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk_mr core_clk_1n}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk_mr core_clk_1n}]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk_mr] -to [get_clocks core_clk_1n]
set_false_path -hold -from [get_clocks core_clk_mr] -to [get_clocks core_clk_1n]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk_1n] -to [get_clocks core_clk_mr]
set_false_path -hold -from [get_clocks core_clk_1n] -to [get_clocks core_clk_mr]

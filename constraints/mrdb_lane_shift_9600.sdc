# Lane partition in scan shift (100 MHz, speed grade 9600). Times in ps, loads in fF.
# Written by constraints/grade.tcl from mrdb_lane_shift.sdc: edit those, not this file.

set period 10000
set port_delay 3500

# Scan clocks
# In shift the top's core mux passes scan_clk to core_clk, so both ports carry
# the same clock. The strobe ports are switched off at the strobe muxes.
create_clock -name scan_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The top gates the scan_clk pin with scan_mode, so it arrives after
# core_clk by the gate's delay (30 to 38 ps at SS, 14 to 18 ps at FF). As a
# clock of its own, held from 0 to 40 ps late, the strobe side gets its hold
# margin against the core side in both directions.
create_clock -name scan_clk_gated -period $period [get_ports scan_clk]
set_clock_latency -source -early 0 [get_clocks scan_clk_gated]
set_clock_latency -source -late 40 [get_clocks scan_clk_gated]
set_clock_uncertainty -setup 30 [get_clocks scan_clk_gated]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_gated]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift mode
# scan_mode high selects scan_clk at the three strobe muxes and bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Ports
set inputs [get_ports {host_wdata[*] pc0_rdata[*] pc1_rdata[*] core_rst_n mode_mr recentre rank_* rd_slice[*] rd_valid pc0_wr_slice[*] pc1_wr_slice[*] pc0_wr_valid pc1_wr_valid cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$scan -max $port_delay $inputs
set_input_delay {*}$scan -min 0 $inputs
# The grade 9600 lane has no hold buffers on the SRAM inputs. The read
# data comes no earlier than the macro's 218 ps clock to output, less its
# 10% derate, and half of that is taken as the earliest arrival.
set_input_delay {*}$scan -min 100 [get_ports {rd_slice[*] pc0_wr_slice[*] pc1_wr_slice[*]}]
# The chain inputs come from the top's west ports over a short wire, and the
# top's core tree reaches a lane's flops up to 50 ps after its own mean
# (lane 0 in flat timing, 2.7 ps short at FF), so the lane holds them
# against 40 ps early.
set_input_delay {*}$scan -min -40 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max $port_delay [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Lane partition settings

source $::env(FLOW_REPO)/flow/common/flow.tcl

# Outline
# The outline is the lane's slot in the top (floorplan.tcl). The margin keeps
# the rows off the pins and off the neighbouring lanes.
set core_margin 0.54
set place_density 0.8
set site asap7sc7p5t
set tap_distance 25

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# Power grid straps, pitch and offsets in um
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Pins, west to east
# The lane sits in the top's row with its host PHY above it. Its PC pins face
# the SRAM band, PC0 to the west and PC1 to the east as in the top, and the
# SRAM interface of each channel lies next to that channel's PHY pins.
# A pattern with a bracket matches the bus bits alone, so that an enable
# with the same stem keeps its own place.
set north_pins {
  {host_wdata\[*} hwck {host_rdata\[*} host_rdata_en
}
set south_pins {
  {pc0_wdata\[*} pc0_wdata_en {pc0_rdata\[*} rck0
  pc0_wr_slice* pc0_wr_valid rank_pc0_wr* pc0_rd_slice* rank_pc0_rd*
  wr_slice* rd_slice* rd_valid
  core_clk core_rst_n mode_mr recentre fifo_ready fifo_slip
  cfg_sel cfg_write cfg_addr* cfg_wdata* cfg_rdata* cfg_err
  scan_clk scan_mode scan_en scan_in* scan_out*
  rank_pc1_rd* pc1_rd_slice* rank_pc1_wr* pc1_wr_valid pc1_wr_slice*
  rck1 {pc1_rdata\[*} pc1_wdata_en {pc1_wdata\[*}
}

# Ports
set port_buffer BUFx4_ASAP7_75t_R

# Clock trees
# Skew inside the lane must stay under 40 ps, and the tree builder's bound
# holds back some of that for routing. The buffers are LVT, because RVT ones
# took the core tree to 250 ps at SS, over the lane's 200 ps.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_port_buffer BUFx4_ASAP7_75t_R
set clock_cluster_size 20
set clock_max_skew 25

# Repair margins, ps
# Hold inside the lane reads up to 14 ps worse when the top is timed flat
# (lane 0's scan paths in shift mode at FF, whose core_clk pin has its own
# slew from the top's leaf), so the lane keeps 16 ps at both corners.
set setup_margin 10
set hold_margin 16

# Fill
# Each threshold flavour has its own implant, so each gets its own spacers.
set fill_cells [lmap vt_tag $::env(FLOW_VT_TAGS) { list FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag }]
set fill_cells [concat {*}$fill_cells]

# Scan
set chain_limit 300
set lockup_latch DLLx1_ASAP7_75t_R

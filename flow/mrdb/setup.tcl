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

# Scan
set chain_limit 300
set lockup_latch DLLx1_ASAP7_75t_R

# MRDB core, top level: power sources, port budgets, crossings and scan,
# shared by release 1.0 and the ECO

# Bumps land on the M9 straps, 50 um apart for each rail, VDD and VSS offset
# by 25 um, in rows 50 um apart from 20 um. Each bump's pad covers 16 um of
# its strap, so it feeds the strap at nine points 2 um apart; a single point
# on a 1.6 um strap would charge the strap's spreading resistance to the grid.
# The floorplan reads these points back from the grid it drew
# (build/mrdb/floorplan/power_sources.toml): on the 356.4 um die the VSS
# columns run from x = 20 um and the VDD columns from 45 um, seven of each.
[power]
sources.VDD = [
  ["M9", 45.0, 12.0], ["M9", 45.0, 14.0], ["M9", 45.0, 16.0], ["M9", 45.0, 18.0], ["M9", 45.0, 20.0], ["M9", 45.0, 22.0], ["M9", 45.0, 24.0], ["M9", 45.0, 26.0], ["M9", 45.0, 28.0],
  ["M9", 95.0, 12.0], ["M9", 95.0, 14.0], ["M9", 95.0, 16.0], ["M9", 95.0, 18.0], ["M9", 95.0, 20.0], ["M9", 95.0, 22.0], ["M9", 95.0, 24.0], ["M9", 95.0, 26.0], ["M9", 95.0, 28.0],
  ["M9", 145.0, 12.0], ["M9", 145.0, 14.0], ["M9", 145.0, 16.0], ["M9", 145.0, 18.0], ["M9", 145.0, 20.0], ["M9", 145.0, 22.0], ["M9", 145.0, 24.0], ["M9", 145.0, 26.0], ["M9", 145.0, 28.0],
  ["M9", 195.0, 12.0], ["M9", 195.0, 14.0], ["M9", 195.0, 16.0], ["M9", 195.0, 18.0], ["M9", 195.0, 20.0], ["M9", 195.0, 22.0], ["M9", 195.0, 24.0], ["M9", 195.0, 26.0], ["M9", 195.0, 28.0],
  ["M9", 245.0, 12.0], ["M9", 245.0, 14.0], ["M9", 245.0, 16.0], ["M9", 245.0, 18.0], ["M9", 245.0, 20.0], ["M9", 245.0, 22.0], ["M9", 245.0, 24.0], ["M9", 245.0, 26.0], ["M9", 245.0, 28.0],
  ["M9", 295.0, 12.0], ["M9", 295.0, 14.0], ["M9", 295.0, 16.0], ["M9", 295.0, 18.0], ["M9", 295.0, 20.0], ["M9", 295.0, 22.0], ["M9", 295.0, 24.0], ["M9", 295.0, 26.0], ["M9", 295.0, 28.0],
  ["M9", 345.0, 12.0], ["M9", 345.0, 14.0], ["M9", 345.0, 16.0], ["M9", 345.0, 18.0], ["M9", 345.0, 20.0], ["M9", 345.0, 22.0], ["M9", 345.0, 24.0], ["M9", 345.0, 26.0], ["M9", 345.0, 28.0],
  ["M9", 45.0, 62.0], ["M9", 45.0, 64.0], ["M9", 45.0, 66.0], ["M9", 45.0, 68.0], ["M9", 45.0, 70.0], ["M9", 45.0, 72.0], ["M9", 45.0, 74.0], ["M9", 45.0, 76.0], ["M9", 45.0, 78.0],
  ["M9", 95.0, 62.0], ["M9", 95.0, 64.0], ["M9", 95.0, 66.0], ["M9", 95.0, 68.0], ["M9", 95.0, 70.0], ["M9", 95.0, 72.0], ["M9", 95.0, 74.0], ["M9", 95.0, 76.0], ["M9", 95.0, 78.0],
  ["M9", 145.0, 62.0], ["M9", 145.0, 64.0], ["M9", 145.0, 66.0], ["M9", 145.0, 68.0], ["M9", 145.0, 70.0], ["M9", 145.0, 72.0], ["M9", 145.0, 74.0], ["M9", 145.0, 76.0], ["M9", 145.0, 78.0],
  ["M9", 195.0, 62.0], ["M9", 195.0, 64.0], ["M9", 195.0, 66.0], ["M9", 195.0, 68.0], ["M9", 195.0, 70.0], ["M9", 195.0, 72.0], ["M9", 195.0, 74.0], ["M9", 195.0, 76.0], ["M9", 195.0, 78.0],
  ["M9", 245.0, 62.0], ["M9", 245.0, 64.0], ["M9", 245.0, 66.0], ["M9", 245.0, 68.0], ["M9", 245.0, 70.0], ["M9", 245.0, 72.0], ["M9", 245.0, 74.0], ["M9", 245.0, 76.0], ["M9", 245.0, 78.0],
  ["M9", 295.0, 62.0], ["M9", 295.0, 64.0], ["M9", 295.0, 66.0], ["M9", 295.0, 68.0], ["M9", 295.0, 70.0], ["M9", 295.0, 72.0], ["M9", 295.0, 74.0], ["M9", 295.0, 76.0], ["M9", 295.0, 78.0],
  ["M9", 345.0, 62.0], ["M9", 345.0, 64.0], ["M9", 345.0, 66.0], ["M9", 345.0, 68.0], ["M9", 345.0, 70.0], ["M9", 345.0, 72.0], ["M9", 345.0, 74.0], ["M9", 345.0, 76.0], ["M9", 345.0, 78.0],
  ["M9", 45.0, 112.0], ["M9", 45.0, 114.0], ["M9", 45.0, 116.0], ["M9", 45.0, 118.0], ["M9", 45.0, 120.0], ["M9", 45.0, 122.0], ["M9", 45.0, 124.0], ["M9", 45.0, 126.0], ["M9", 45.0, 128.0],
  ["M9", 95.0, 112.0], ["M9", 95.0, 114.0], ["M9", 95.0, 116.0], ["M9", 95.0, 118.0], ["M9", 95.0, 120.0], ["M9", 95.0, 122.0], ["M9", 95.0, 124.0], ["M9", 95.0, 126.0], ["M9", 95.0, 128.0],
  ["M9", 145.0, 112.0], ["M9", 145.0, 114.0], ["M9", 145.0, 116.0], ["M9", 145.0, 118.0], ["M9", 145.0, 120.0], ["M9", 145.0, 122.0], ["M9", 145.0, 124.0], ["M9", 145.0, 126.0], ["M9", 145.0, 128.0],
  ["M9", 195.0, 112.0], ["M9", 195.0, 114.0], ["M9", 195.0, 116.0], ["M9", 195.0, 118.0], ["M9", 195.0, 120.0], ["M9", 195.0, 122.0], ["M9", 195.0, 124.0], ["M9", 195.0, 126.0], ["M9", 195.0, 128.0],
  ["M9", 245.0, 112.0], ["M9", 245.0, 114.0], ["M9", 245.0, 116.0], ["M9", 245.0, 118.0], ["M9", 245.0, 120.0], ["M9", 245.0, 122.0], ["M9", 245.0, 124.0], ["M9", 245.0, 126.0], ["M9", 245.0, 128.0],
  ["M9", 295.0, 112.0], ["M9", 295.0, 114.0], ["M9", 295.0, 116.0], ["M9", 295.0, 118.0], ["M9", 295.0, 120.0], ["M9", 295.0, 122.0], ["M9", 295.0, 124.0], ["M9", 295.0, 126.0], ["M9", 295.0, 128.0],
  ["M9", 345.0, 112.0], ["M9", 345.0, 114.0], ["M9", 345.0, 116.0], ["M9", 345.0, 118.0], ["M9", 345.0, 120.0], ["M9", 345.0, 122.0], ["M9", 345.0, 124.0], ["M9", 345.0, 126.0], ["M9", 345.0, 128.0],
]
sources.VSS = [
  ["M9", 20.0, 12.0], ["M9", 20.0, 14.0], ["M9", 20.0, 16.0], ["M9", 20.0, 18.0], ["M9", 20.0, 20.0], ["M9", 20.0, 22.0], ["M9", 20.0, 24.0], ["M9", 20.0, 26.0], ["M9", 20.0, 28.0],
  ["M9", 70.0, 12.0], ["M9", 70.0, 14.0], ["M9", 70.0, 16.0], ["M9", 70.0, 18.0], ["M9", 70.0, 20.0], ["M9", 70.0, 22.0], ["M9", 70.0, 24.0], ["M9", 70.0, 26.0], ["M9", 70.0, 28.0],
  ["M9", 120.0, 12.0], ["M9", 120.0, 14.0], ["M9", 120.0, 16.0], ["M9", 120.0, 18.0], ["M9", 120.0, 20.0], ["M9", 120.0, 22.0], ["M9", 120.0, 24.0], ["M9", 120.0, 26.0], ["M9", 120.0, 28.0],
  ["M9", 170.0, 12.0], ["M9", 170.0, 14.0], ["M9", 170.0, 16.0], ["M9", 170.0, 18.0], ["M9", 170.0, 20.0], ["M9", 170.0, 22.0], ["M9", 170.0, 24.0], ["M9", 170.0, 26.0], ["M9", 170.0, 28.0],
  ["M9", 220.0, 12.0], ["M9", 220.0, 14.0], ["M9", 220.0, 16.0], ["M9", 220.0, 18.0], ["M9", 220.0, 20.0], ["M9", 220.0, 22.0], ["M9", 220.0, 24.0], ["M9", 220.0, 26.0], ["M9", 220.0, 28.0],
  ["M9", 270.0, 12.0], ["M9", 270.0, 14.0], ["M9", 270.0, 16.0], ["M9", 270.0, 18.0], ["M9", 270.0, 20.0], ["M9", 270.0, 22.0], ["M9", 270.0, 24.0], ["M9", 270.0, 26.0], ["M9", 270.0, 28.0],
  ["M9", 320.0, 12.0], ["M9", 320.0, 14.0], ["M9", 320.0, 16.0], ["M9", 320.0, 18.0], ["M9", 320.0, 20.0], ["M9", 320.0, 22.0], ["M9", 320.0, 24.0], ["M9", 320.0, 26.0], ["M9", 320.0, 28.0],
  ["M9", 20.0, 62.0], ["M9", 20.0, 64.0], ["M9", 20.0, 66.0], ["M9", 20.0, 68.0], ["M9", 20.0, 70.0], ["M9", 20.0, 72.0], ["M9", 20.0, 74.0], ["M9", 20.0, 76.0], ["M9", 20.0, 78.0],
  ["M9", 70.0, 62.0], ["M9", 70.0, 64.0], ["M9", 70.0, 66.0], ["M9", 70.0, 68.0], ["M9", 70.0, 70.0], ["M9", 70.0, 72.0], ["M9", 70.0, 74.0], ["M9", 70.0, 76.0], ["M9", 70.0, 78.0],
  ["M9", 120.0, 62.0], ["M9", 120.0, 64.0], ["M9", 120.0, 66.0], ["M9", 120.0, 68.0], ["M9", 120.0, 70.0], ["M9", 120.0, 72.0], ["M9", 120.0, 74.0], ["M9", 120.0, 76.0], ["M9", 120.0, 78.0],
  ["M9", 170.0, 62.0], ["M9", 170.0, 64.0], ["M9", 170.0, 66.0], ["M9", 170.0, 68.0], ["M9", 170.0, 70.0], ["M9", 170.0, 72.0], ["M9", 170.0, 74.0], ["M9", 170.0, 76.0], ["M9", 170.0, 78.0],
  ["M9", 220.0, 62.0], ["M9", 220.0, 64.0], ["M9", 220.0, 66.0], ["M9", 220.0, 68.0], ["M9", 220.0, 70.0], ["M9", 220.0, 72.0], ["M9", 220.0, 74.0], ["M9", 220.0, 76.0], ["M9", 220.0, 78.0],
  ["M9", 270.0, 62.0], ["M9", 270.0, 64.0], ["M9", 270.0, 66.0], ["M9", 270.0, 68.0], ["M9", 270.0, 70.0], ["M9", 270.0, 72.0], ["M9", 270.0, 74.0], ["M9", 270.0, 76.0], ["M9", 270.0, 78.0],
  ["M9", 320.0, 62.0], ["M9", 320.0, 64.0], ["M9", 320.0, 66.0], ["M9", 320.0, 68.0], ["M9", 320.0, 70.0], ["M9", 320.0, 72.0], ["M9", 320.0, 74.0], ["M9", 320.0, 76.0], ["M9", 320.0, 78.0],
  ["M9", 20.0, 112.0], ["M9", 20.0, 114.0], ["M9", 20.0, 116.0], ["M9", 20.0, 118.0], ["M9", 20.0, 120.0], ["M9", 20.0, 122.0], ["M9", 20.0, 124.0], ["M9", 20.0, 126.0], ["M9", 20.0, 128.0],
  ["M9", 70.0, 112.0], ["M9", 70.0, 114.0], ["M9", 70.0, 116.0], ["M9", 70.0, 118.0], ["M9", 70.0, 120.0], ["M9", 70.0, 122.0], ["M9", 70.0, 124.0], ["M9", 70.0, 126.0], ["M9", 70.0, 128.0],
  ["M9", 120.0, 112.0], ["M9", 120.0, 114.0], ["M9", 120.0, 116.0], ["M9", 120.0, 118.0], ["M9", 120.0, 120.0], ["M9", 120.0, 122.0], ["M9", 120.0, 124.0], ["M9", 120.0, 126.0], ["M9", 120.0, 128.0],
  ["M9", 170.0, 112.0], ["M9", 170.0, 114.0], ["M9", 170.0, 116.0], ["M9", 170.0, 118.0], ["M9", 170.0, 120.0], ["M9", 170.0, 122.0], ["M9", 170.0, 124.0], ["M9", 170.0, 126.0], ["M9", 170.0, 128.0],
  ["M9", 220.0, 112.0], ["M9", 220.0, 114.0], ["M9", 220.0, 116.0], ["M9", 220.0, 118.0], ["M9", 220.0, 120.0], ["M9", 220.0, 122.0], ["M9", 220.0, 124.0], ["M9", 220.0, 126.0], ["M9", 220.0, 128.0],
  ["M9", 270.0, 112.0], ["M9", 270.0, 114.0], ["M9", 270.0, 116.0], ["M9", 270.0, 118.0], ["M9", 270.0, 120.0], ["M9", 270.0, 122.0], ["M9", 270.0, 124.0], ["M9", 270.0, 126.0], ["M9", 270.0, 128.0],
  ["M9", 320.0, 112.0], ["M9", 320.0, 114.0], ["M9", 320.0, 116.0], ["M9", 320.0, 118.0], ["M9", 320.0, 120.0], ["M9", 320.0, 122.0], ["M9", 320.0, 124.0], ["M9", 320.0, 126.0], ["M9", 320.0, 128.0],
]

# Shift at the specification's 100 MHz, with 3 ns for the tester on either
# side of every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Crossings
# The scan outputs come first, since the chain that ends on one may end on
# held APB data that a later entry would take.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["mr", "1n"]
reason = "outside shift the scan outputs carry nothing, whichever clock ends the chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "APB request, synchronized into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "core acknowledge, synchronized into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address*", "u_apb_bridge.request_write", "u_apb_bridge.request_wdata*"]
reason = "APB address and write data, held while the request is up"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata*", "u_registers.response_error"]
reason = "register read data and error, held while the acknowledge is up"

# Each branch of the core mux synchronizes the clock select together with the
# other branch's enable, so each of the two gates the other.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_mux.u_sync_mr*", "u_core_mux.u_sync_1n*"]
gated_by = ["u_switch.select_mr"]
reason = "each branch of the core mux takes the other branch's enable through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_switch.select_mr"]
gated_by = ["u_core_mux.u_sync_mr*", "u_core_mux.u_sync_1n*"]
reason = "clock select, synchronized into each branch of the core mux"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["mr", "1n"]
reason = "asynchronous assert, released by a synchronizer in each domain"

# Each lane's reset register in the top feeds the lane's core_rst_n pin. The
# lane's view relates that pin to its strobes too, because inside the lane the
# reset goes on into each strobe domain through a reset synchronizer, which
# the lane's own sign-off checks.
[[crossing]]
scheme = "other"
from = ["u_port*.core_rst_n"]
to = ["u_lane*.core_rst_n"]
modes = ["mr", "1n"]
reason = "timed on the core clock into the lane, and released in each strobe domain by the lane's own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["mr", "1n"]
reason = "scan_en is low outside shift, so the lanes' chains ignore their scan inputs"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test strap that selects scan_clk at every clock mux, constant in every mode"

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "cmd_word[0]", "cmd_word[1]", "cmd_word[2]", "cmd_word[3]", "cmd_word[4]", "cmd_word[5]", "cmd_word[6]", "cmd_word[7]", "cmd_word[8]", "cmd_word[9]", "cmd_word[10]"]
reason = "APB addresses are word aligned, no register holds write data above bit 15, and cmd_word bits 10 to 0 are reserved"

# The PHYs' black-box views, committed with their generator, against a copy
# that make phy-views builds
[[rebuilt]]
committed = "views/phy_*.lef"
built = "build/views/phy_*.lef"

[[rebuilt]]
committed = "views/phy_*.lib"
built = "build/views/phy_*.lib"

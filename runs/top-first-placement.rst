Top: first placement
====================

The top (RTL commit b780f98, lanes at ``ALIGN_DEPTH`` 64) was taken through
floorplan, scan and timing-driven placement by ``make top``. The lanes are
the planned abstract that ``flow/mrdb/lane_abstract.tcl`` writes: a LEF of
the lane's slot with its pins where the lane flow puts them, and a Liberty
whose setup and clock-to-output figures are the lane's port budgets (the
period less the uncertainty and the delay that the lane's own constraints
give outside). Timing is at SS in MR mode with 5% OCV derates, 10% on the
typical-only SRAM, 30 ps of setup uncertainty and ideal clocks, so every
figure here is an estimate. The three stages take about 12 seconds.

Outline
-------

The outline follows the synthesized netlists. Eight lanes of 2,399.5 um2
(11,940 cells, flops counted as scan flops), the top's 4,481 cells and the
eight SRAMs come to 21,903 um2, which at 54% and 2.5 : 1 gives a die of
318.600 x 127.440 um (472 rows). The band takes 126 rows (34.02 um), so each
lane's slot is 38.016 x 93.420 um and the centre channel is 11.664 um. That
is smaller than the plan's 340 x 136 um because the synthesized design is
about 100,000 cells, not 158,000.

Runs
----

The first run placed the host pins at even steps over each lane rather than
over the lane's own pins. The host outputs then missed by up to 437 ps:

.. code-block:: text

   Startpoint: u_lane5 (rising edge-triggered flip-flop clocked by core_clk_mr)
   Endpoint: host_rdata_en[5] (output port clocked by core_clk_mr)
        1   50.3   35.4   61.4  801.5 v rebuffer878/Y (BUFx6f_ASAP7_75t_L)
                  554.2  184.5  986.0 v host_rdata_en[5] (out)
                               -437.0   slack (VIOLATED)

The lane's budget leaves the top 20 ps between a lane's host pin and the port
(330 ps outside the top, 350 outside the lane), so the wire must be a few
microns. The floorplan now puts each host port straight above the lane pin
that it connects to, found through the netlist, and the plan asks the same
of the host PHY. The remaining north pins (``cmd_word`` and both PLL clocks)
keep the PHY's order and pitch, centred on the channel, and the PC pins keep
the PHY's order scaled to each half of the south edge.

The second run missed by 6.6 ps on every ``host_rdata`` output. The budget
Liberty gave the full budget as clock-to-output, and the top then added its
5% late derate and the 5 fF port load on top of it. The view now leaves both
out of its table, and the host outputs meet with the 20 ps the budget
allows.

The third run met timing (+27.8 ps), but the global route estimate showed
401 gcell edges short of tracks, nearly all in the band on M6 (277) and M4
(92), in the column of ``u_sram_pc0_rd_b`` at x = 125 um. Over an SRAM only M6
runs east to west, and the core and SRAM grids each put M6 straps there at a
5.4 um pitch, while the PC wires of lanes 4 to 7 of PC0 and lanes 0 to 3 of
PC1 cross the centre of the band. Moving the SRAMs to the south edge changed
nothing (392 edges), and widening the gap inside each pair from 16.2 to 25.9
um helped a little (360). Halving the M6 straps in the band and over the
SRAMs to a 10.8 um pitch cleared it. The drop on the sparser grid is not yet
measured.

Run 5 took the lane abstract's pins from the lane flow's own floorplan
instead of an even spread. Timing did not move, but 47 gcell edges were short
again, now on M6 and M2 at (129, 33) um, in the 3.9 um between the top of
``u_sram_pc0_rd_b`` and lane 3, where the lane's south pins leave sideways.
The plan had left 3 um under the SRAMs for the PC pins' buffers, and after
the 1.08 um row halo only four rows remained there. Run 6 puts the SRAMs on
the south edge, which gives the strip above them 6 um, and leaves 5 edges.

Runs 1 to 6 read -18.1 ps of hold on every ``host_wdata`` input of the lanes:
the budget view asked for 10 ps of hold at the lane pin, and the top added
its own 10 ps of hold uncertainty to a port whose minimum input delay is 0.
The lane's own constraints already meet hold for inputs that change at the
clock edge, with the 10 ps counted inside the lane, so the view now asks for
-10 ps. Run 7 reads +1.9 ps of hold with ideal clocks and the same setup
figures.

=============================  ======  =========  =========  =========  =========  =========
figure                         run 1   run 2      run 3      run 4      run 5      run 6
=============================  ======  =========  =========  =========  =========  =========
host pins                      spread  over lane  over lane  over lane  over lane  over lane
lane view output derate        --      counted    left out   left out   left out   left out
lane view pins                 even    even       even       even       lane flow  lane flow
SRAM pair gap (um)             16.2    16.2       16.2       25.9       25.9       25.9
M6 strap pitch (um)            5.4     5.4        5.4        10.8       10.8       10.8
SRAM height above edge (um)    2.16    2.16       2.16       2.16       2.16       0
setup WNS (ps)                 -437.0  -6.6       +27.8      +27.8      +27.8      +27.8
setup TNS (ps)                 -9,202  -474       0          0          0          0
global route overflow (edges)  --      --         401        0          47         5
=============================  ======  =========  =========  =========  =========  =========

Results
-------

========================================  ===========================================
figure                                    value (run 6)
========================================  ===========================================
die                                       318.600 x 127.440 um, 2.5 : 1
flat starting utilization                 53.9% (21,903 um2)
top cells after placement                 5,834 cells, 939 um2 (taps left out)
setup WNS / TNS (MR, SS)                  +27.8 ps / 0 ps
hold WNS (ideal clocks)                   +1.9 ps in run 7 (-18.1 ps before)
global route estimate                     12.6% of the tracks, 5 gcell edges short
scan                                      1,476 flops in 8 chains (7 of 199 to 202
                                          on the core clock, 65 on apb_clk)
floorplan check                           37 passed, 0 failed
========================================  ===========================================

The worst endpoints are the host write inputs (``host_wdata`` to the lane,
+27.8 ps), which the port and lane budgets fix. The SRAM read path that the
plan names as the tightest meets with margin (figures of run 4; run 6 gives
+136.1 ps on the first line):

=========================================================  ======  ==========
path                                                       levels  slack (ps)
=========================================================  ======  ==========
``u_sram_pc1_rd_b`` read data to ``u_lane0/rd_slice``      3       +135.1
``u_datapath.read_select_q`` to ``u_lane0/rd_slice``       6       +87.1
``u_datapath.write_select_q`` to ``u_lane0/pc1_wr_slice``  5       +104.9
``u_lane7/cfg_rdata`` to ``u_registers.response_rdata``    5       +73.8
=========================================================  ======  ==========

With parasitics from a global route of run 7, setup stays at +27.8 ps and
hold at +1.9 ps, and the worst path out of an SRAM reads +107.8 ps (to
``u_lane2/rd_slice[7]``).

The SRAM path is the macro's 218 ps access (240 ps with the 10% derate), an
AO32 and an AO221 of the 4:1 select, one buffer and about 180 um of wire to
lane 0, against the lane's budget of 650 ps from the clock to its pin.

Not checked
-----------

No clock tree, routing or extraction was run, hold is not judged before the
tree, and the lane figures rest on the budget view, not on a hardened lane.
The static drop of the grid with M6 at 10.8 um is not yet measured. The PHY
views were written for a 340.2 um die, so the PC pins are scaled by 0.9365
and the host PHY's lane pins do not yet line up with the lanes.

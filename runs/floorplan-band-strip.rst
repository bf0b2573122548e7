Floorplan: band, north strip and lane slot
==========================================

The first routed top (`Top: first sign-off <top-first-signoff.rst>`_) did
not close its route over the two SRAMs next to the centre, where about 780
nets cross each column on about 780 tracks, and its host nets met the lane
pins by abutment, with no wire, no port buffer and no room for hold delay.
This run changes the floorplan as the plan's revision describes: a taller
band, a strip of top rows along the north edge, and lanes hardened again in
the shorter slot between them. The die stays 356.4 x 142.56 um.

Changes
-------

- Band of 143 and then 151 rows (38.61 and 40.77 um), north strip of 6 rows
  (1.62 um), lane slot 42.768 x 102.33 and then 100.17 um.
- Rows end 0.54 um above and below every block. With the former 1.08 um
  the row cutter removed every strip row over the lanes, which left the host
  port buffers 100 um away in the band (setup -66.7 ps at placement).
- Every switching top port gets a buffer, the host strobes a clock buffer
  in the strip.
- The lane times setup and hold of its strobe-captured inputs against the
  strobe at its own pin, as the top times them through the lane's view.
- The top's repair after the tree sees the shift and 1N modes beside MR, and
  the APB clock mux takes its scan input from the core leaf nearest to it.
- The west pins keep 0.1 um off the grid's M6 straps. In the first route of
  this floorplan all 31 of the router's markers were shorts and spacing
  faults between west pins on M6 and the straps at x = 0.
- The lane's pin patterns match bus bits alone, so ``host_rdata_en`` and
  ``pcN_wdata_en`` keep their PHY places.

Results
-------

Lane runs are the lane flow to GDS and views; top runs the top flow to its
ECO, with the lane's own views. Timing is the flow's own at SS in MR mode
after the last stage.

=====================================  =========  ========  =========  ========  =======
run                                    lane util  lane WNS  top GR     top DRT   top WNS
                                       start/end  (ps)      overflow   markers   (ps)
=====================================  =========  ========  =========  ========  =======
126 rows, first route (before)         68.7/74.4  +31.7     448        3,388     +25.3
143 rows, 1.08 um halo                 72.9/79    +46.8     --         --        -66.7 at
                                                                                 placement
143 rows, 0.54 um halo, pins on straps 72.9/79    +46.8     2          31        +25.5 at
                                                                                 route
143 rows, pins off the straps          72.9/79    +57.7     2          0         +25.9
143 rows, same, second lane build      72.9/79    +57.7     2          51, 125   +58.7
                                                                       after ECO
151 rows                               74.5/85    +54.2     2          0, 0      +26.8
                                                                       after ECO
=====================================  =========  ========  =========  ========  =======

The markers that the 143-row band left in its second run all lay over the
two SRAMs next to the centre (x = 110 to 113 um and 145 to 150 um, M6 shorts
and end-of-line faults), where the design review counted 810 to 900 usable
tracks for about 850 nets. Eight more rows add about 95 usable tracks. The
two gcell edges that the global route leaves short sit at the pin corner of
``u_sram_pc0_rd_b`` next to the south edge (144.8, 1.1 um), and the
detailed route closes there.

The sign-off command's own checks of the 143-row layout, run by part (slack,
clocks, electrical, parasitics and routing on their own output folders),
passed every item that was listed as a miss of the first sign-off: hold in
every mode (+13.4 ps), shift-mode port skew, the core mux tree, port buffers,
the host nets' parasitics and the route. The lane's sdc check failed once on
an SDC that gave ``host_wdata`` its maximum against the mean and its minimum
against the pin, because the second command took the first one's reference
pin away (``[-0.1222, 0.2378] ns against the mean clock arrival``). Both now
count from the pin, and the lane's sdc check passes.

Not checked here
----------------

The 151-row layout has not yet been through the sign-off command; its
static IR drop, DRC and LVS are judged by the whole run that follows.

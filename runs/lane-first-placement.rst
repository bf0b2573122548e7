Lane: first placement
=====================

The lane at ``ALIGN_DEPTH`` 64 (RTL commit 15d8b18) was taken through
floorplan, scan and timing-driven placement by ``make lane`` from a clean
clone, with ``build/`` as a plain folder, in 17 seconds with the equivalence
check. Timing is at SS with 5% OCV derates, 30 ps of setup uncertainty and
ideal clocks.

Outline and scan
----------------

The lane takes its slot in the top's row, 38.016 x 92.880 um. The top's
outline puts the whole die at 54% over all cells and SRAMs, which leaves the
lane at 70.1% of its core at the start (2,375 um2 of cells with scan flops)
and 72% after repair. The 4,289 scan flops are stitched into 16 chains of
266 to 269 flops. The three strobe FIFOs (70 flops each) each sit inside one
chain between two lockup latches, so six DLLx1 latches join the trees.

Results
-------

=========================  ==========================================
figure                     value
=========================  ==========================================
setup WNS / TNS (MR, SS)   +58.0 ps / 0 ps
hold WNS (ideal clocks)    -8.8 ps, left to the clock tree stage
utilization                72% of the core after placement
global route estimate      20.5% of the tracks, no overflow, the
                           fullest tile at 82%
equivalence with the RTL   passed (scan_en held at 0)
early sign-off             lock, placement (taps), constrained,
                           exceptions and sdc pass
=========================  ==========================================

The worst path runs from ``u_host_checker.error_count[32]`` to
``error_count[46]``: the increment of one 16-bit saturating error counter,
built as a carry chain of 11 OR gates, 16 levels in all, 779 ps of arrival.
The next paths are the same counters in both checkers. An earlier state of
the RTL had ``core_rst_n`` (400 ps budget) fan out straight to the FIFO
pointers, with 72 ps to spare. The committed RTL registers it inside the
lane.

Before and after
----------------

The first version of the floorplan sized the lane at 54% of its own core in
the plan's 40:102 shape, which does not fit the top's slot. The same RTL
placed both ways shows that the denser slot costs no setup time.

============================  =====================  =====================
figure                        own outline at 54%     top's slot
============================  =====================  =====================
die                           43.74 x 108.00 um      38.016 x 92.880 um
utilization after placement   56%                    72%
setup WNS                     +57.9 ps               +58.0 ps
route usage, fullest tile     16.6%, 77%             20.5%, 82%
============================  =====================  =====================

The first stitching gave each clock tree its own chains. The early sign-off
then failed ``constrained``: the hwck chain began at ``scan_in[0]``, a port
that the checker takes as core-clock timed, so the path into
``u_fifo_hwck.write_gray[0]`` was an unbounded core-to-hwck crossing. With
every chain beginning and ending on core-clock flops the check passes.

Open
----

The CI target ``ci-lane-place`` fails: the 16 chain-head SI pins are
unconstrained endpoints, because the MR constraints false-path
``scan_in[*]`` instead of giving it an input delay. The clock tree, hold
repair, routing and the 1N and shift modes are not run yet.

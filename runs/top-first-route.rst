Top: first clock tree, route and GDS
====================================

The top (RTL of commit 1af0ed8, lanes at ``ALIGN_DEPTH`` 96) was taken
from the floorplan through clock tree, routing, the ECO stage and the GDS
merge by ``make top-final``, with the lane's own views from its first routed
run (``LANE_VIEW_LEF``, ``LANE_VIEW_LIB`` and ``LANE_VIEW_LIB_FF`` pointing
at ``build/mrdb_lane/final``). Repair after the tree sees the SS and FF
corners together. The SRAM has a typical view only, so every figure that
runs through an SRAM is an estimate. Runs took 4 threads.

=========================================  =========
stage                                      wall time
=========================================  =========
floorplan, scan and placement              15 s
clock trees and repair                     35 s
global and detailed route, fill            8 min
ECO (repair, reroute of 308 nets)          11 min
GDS merge and picture                      1 min
=========================================  =========

Clock tree
----------

Three faults of the first trees were found and mended before the route.

The SRAMs were first hung straight on the nearest leaf net of the register
tree. Each SRAM has two clock pins of 25 fF, and the leaf drove them from up
to 31 um away, so ``u_sram_pc1_rd_b`` was clocked at 571 ps with a slew of
295 ps, against 302 ps at ``u_lane7``, and its read data missed the lane by
95 ps. Each SRAM now gets a BUFx8 of its own beside its pins, fed from the
branch above the nearest leaf, and the path meets again.

.. code-block:: text

                   570.9  570.9   clock network delay (propagated)
            295.3    0.0  570.9 ^ u_sram_pc1_rd_b.u_macro/rclk (fakeregfile_64x64)
   ...
                          -95.4   slack (VIOLATED)

The tree builder gave each host strobe a buffer, but the lanes fill the
north edge, so the buffer stood in the band and the strobe ran 219 um down
and back up. With the lane abstract that read -97 ps of hold on every
``host_wdata`` input. The host strobes are now left a bare wire from the PHY
pin to the lane pin, a few microns long, and only the read strobes, which
cross the band, are buffered.

With the lane's own views, hold repair padded the ``host_wdata`` inputs,
and its buffers too could only stand in the band. Setup at the global route
then read -321 ps on ``host_wdata[17]``. Those 64 nets are now kept as they
are (see Port budgets and constraints, Core tree of the top), and they miss
hold at the top by 37 ps at SS and 39 ps at FF.

Figures
-------

Setup and hold are in ps, MR mode, with 5% OCV derates, from the flow's own
timing after each stage (estimated wires up to the global route, extracted
ones after).

=====================  ============  ===========  ============  ===========
stage                  SS setup      SS hold      FF setup      FF hold
=====================  ============  ===========  ============  ===========
clock tree             +131.6        -61.2        +320.0        -41.6
global route           +15.4         -61.2        +290.2        -41.6
detailed route         +126.8        -36.9        +330.4        -38.7
ECO                    +76.1         -36.7        +297.2        -38.7
=====================  ============  ===========  ============  ===========

All remaining hold misses are the 64 ``host_wdata`` inputs. Core clock
arrival after the root mux output, on the routed top:

=========================  ============  ============
sinks                      SS (ps)       FF (ps)
=========================  ============  ============
top flops                  270 to 333    159 to 198
SRAM clock pins            299 to 358    176 to 211
lane ``core_clk`` pins     139 to 169    85 to 108
=========================  ============  ============

The lane's view puts 99 to 200 ps of its own tree behind its pin at SS, so
the latest flop of the core tree is about 370 ps after the mux output,
against the limit of 600 ps. The flat skew is not within 100 ps: the lane's
own tree spreads over 110 ps (80.7 to 190.6 ps in its run), more than the
whole flat budget.

The route does not close. The global route left 448 gcell edges short, and
the detailed route 4,115 markers, nearly all short circuits on M6 over
``u_sram_pc0_rd_b`` and ``u_sram_pc1_rd_a``. The ECO's reroute took that to
2,965 in its 10 minutes. The cause and the proposed fix are in `Top: routing
across the SRAM band <top-band-congestion.rst>`_. A scratch copy of the flow
with a band of 143 rows and the lane abstract routed to 31 markers when the
router's 20 minutes ran out.

Not checked
-----------

The flow's own timing ran in MR mode only. The 1N and shift figures, IR
drop, DRC and LVS are in `Top: first whole sign-off
<top-first-signoff.rst>`_.

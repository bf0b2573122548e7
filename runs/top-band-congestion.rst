Top: routing across the SRAM band
=================================

At ``ALIGN_DEPTH`` 96 the die is 356.4 x 142.56 um and the band along the
south edge keeps its 126 rows (34.02 um), so the lane slots are 42.768 x
108.54 um. The placed top (lane abstract, run 7 of `Top: first placement
<top-first-placement.rst>`_ repeated at this size) left 477 gcell edges short
of tracks in its global route, and the first routes of the top could not be
closed. This record follows the cause and the attempts.

Cause
-----

Every overflow sat in one column, x = 140 to 160 um, over
``u_sram_pc0_rd_b`` (143.7 to 152.1 um), the SRAM next to the centre on the
west side. The SRAM obstructs M1 to M4, so across its 28 um only M6 runs east
to west, and above it a strip of 6 um carries M2, M4 and M6. That is about
780 tracks. Counting the nets whose pins lie on both sides of a cut through
the placed top gives the demand:

=========  =====  =========================================================
cut (um)   nets   largest groups
=========  =====  =========================================================
x = 50     520    scan wires to the lanes 286
x = 130    846    scan 200, SRAM read and write data 112, lane ``cfg_`` bus
                  53, PHY wires of PC0 lanes 4 to 7 and PC1 lanes 0 to 3
                  about 90, top logic the rest
x = 148    779    as above
x = 250    477    scan 111
x = 330    93
=========  =====  =========================================================

The router's own summary of the first real route names the same place:

.. code-block:: text

   [WARNING DRT-9910] 4820 violations are left after 13 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (11640 to 9290 in 16 passes).
   Cure: fewer wires over blocks (most over u_sram_pc0_rd_b.u_macro) ...

Attempts
--------

Each attempt was judged by the global route of the placed top, which takes
about 15 seconds.

==============================================================  ==============  ======================================
change                                                          edges short     where
==============================================================  ==============  ======================================
none (126 rows, pairs 24.84 and 80.46 um from centre)           477             over ``u_sram_pc0_rd_b``
SRAM grid's M6 straps at 21.6 um instead of 10.8 um             370             same
both PC0 and PC1 pairs 11.88 um further out                     846             over the innermost SRAM
pairs 34.02 um further out                                      393             over the innermost SRAM (x = 109)
pairs 51.84 um further out, near the die's ends                 566             over the innermost SRAM (x = 92)
SRAMs lying down (R270), pins facing north                      9               see below
band of 143 rows (38.61 um), lane abstract 103.95 um tall       1               --
band of 152 rows (41.04 um), lane abstract 101.52 um tall       6               --
==============================================================  ==============  ======================================

Moving the pairs does not help, because the logic moves with them. The
staging and select logic sits between and beside the pairs, so whichever
SRAM is innermost divides the west lanes from the centre, and about 780 nets
cross it.

Lying down, each SRAM takes only 8.36 um of the band's height and the global
route closed. The detailed route then left 8,008 markers, all but 70 of them
on M4 at the SRAM pins (3,136 end-of-line keep-out, 1,664 off-grid wrong-way,
1,568 end-of-line spacing and 1,568 spacing). The macro's pins are squares of
0.024 um, 0.096 um apart on one edge, drawn to be reached along M4 from the
side. Turned, they can only be reached by a via from M5, and its M4
enclosure runs into the next pin. The SRAMs therefore stay upright.

The last two rows come from a scratch copy of the flow in which only the
band's row count differs, with the abstract's pins spread evenly. With 143
rows the strip above each SRAM is 10.6 um instead of 6 um, which adds about
270 tracks across the column, and one gcell edge is left short. The same copy
went on through the clock tree and the route on two threads:

.. code-block:: text

   [WARNING DRT-9910] 31 violations are left after 7 rounds; the router was stopped.
   route SS: setup WNS 6.8 ps TNS 0.0 ps, hold WNS -0.3 ps TNS -21.4 ps

The router's 20 minutes ran out with the count still falling (from 383 to 19
and back to 31 in the last rounds). The lanes would start at 69% instead of
66% of their slot.

Changes kept
------------

The SRAM grid's M6 straps are 21.6 um apart, and the route stage accepts
the global route's overflow so that the rest of the flow runs and the
router's markers can be counted. The band's height is not changed here: the
lane is hardened in its 108.54 um slot, and a shorter slot means a new lane
floorplan at a higher starting density, which is a change of the plan's
floorplan.

Open
----

With the lane's own views the route leaves several thousand markers over
the two innermost SRAMs, so routing, DRC and LVS cannot pass on this
floorplan. The proposed fix is a band of 143 rows, which needs the lane
re-hardened in a slot of 42.768 x 103.95 um. Not checked: a route of the
143-row band that closes, with the lane's own views, and the lane's timing at
69% starting utilization.

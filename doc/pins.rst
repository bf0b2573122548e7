PHY views and pin order
=======================

Three PHYs abut the core: the host PHY along the north edge and the two
pseudo-channel PHYs side by side along the south edge, PC0 on the west half
and PC1 on the east half. We have no layout of them, so ``views/`` holds a
black-box LEF and Liberty for each (``phy_host``, ``phy_pc0``, ``phy_pc1``),
written by ``views/phy_views.tcl``. Their pins fix the core's pins, because the
top's pin placement puts every core port at the x of the PHY pin of the same
name.

Geometry
--------

===========  =====================  ==============  ============  =====
view         place                  size (um)       facing edge   pins
===========  =====================  ==============  ============  =====
phy_host     north, from the west   340.2 x 40      south         162
             corner
phy_pc0      south, from the west   170.1 x 40      north         144
             corner
phy_pc1      south, to the east     170.1 x 40      north         144
             corner
===========  =====================  ==============  ============  =====

The width of 340.2 um is the die width of the plan (2.5 times 136.08 um, 504
rows). The die itself follows the synthesized area, so it can come out
narrower. The top's pin placement then keeps the PHY order and spreads each
PC PHY's pins over the half edge that it faces, and the host lane pins sit
over the lanes' own pins, so only the pitch changes.

Every pin is an M5 shape 0.024 um wide and 0.3 um deep at the facing edge,
centred on an M5 track (0.048 um pitch). The rest of each view is an
obstruction on M1 to M7.

Host lanes take slots of 41.04 um, lanes 0 to 3 from the west corner, then the
centre channel of 11.88 um, then lanes 4 to 7. The 18 pins of a lane are
2.16 um apart and centred in the slot. The channel holds ``cmd_word[7:0]``,
``core_clk_mr``, ``core_clk_1n`` and ``cmd_word[15:8]``, west to east, 0.576 um
apart, so the PLL clocks sit at the centre of the north edge above the core
mux. Each PC PHY gives its eight lanes slots of 21.2625 um, with pins 1.152 um
apart.

Pin order
---------

Every lane has the same order in its PHY, west to east:

1. write data bits 0 to 7 (``host_wdata[8i]`` to ``host_wdata[8i+7]``, or
   ``pcN_wdata``)
2. the lane's strobe (``hwck_i``, or ``rckN_i``)
3. read data bits 0 to 7 (``host_rdata``, or ``pcN_rdata``)
4. the drive enable (``host_rdata_en[i]``, or ``pcN_wdata_en[i]``)

For example, host lane 5 starts at 5 x 41.04 + 11.88 = 217.08 um. Its first
pin, ``host_wdata[40]``, lies 2.16 um further east, on the track at
219.216 um, and ``hwck_5``, the ninth pin, is on the track at 236.496 um.

The PC PHYs keep lane order within each channel, so PC1's lane 0 sits just
east of the die centre, about 160 um from lane 0 of the core. The top carries
that wire across the band, which is why the lane's PC budgets are larger than
its host budgets (see Port budgets and constraints, PHY side of the lane).

Liberty
-------

Each Liberty view gives the pins, their direction as seen from the PHY, and
the load of every PHY input, 5 fF, which is the load that the port budgets
assume. It has no timing arcs, because the budgets count from the core's own
register clocks, which the PHY does not see. The drive of a PHY output is the
BUFx4 that the core's constraints assume.

Pins as built
-------------

The tables below are written from the LEF abstracts of the hand-off by
``flow/handoff/pin_tables.py`` (``make pin-tables``), so they show the pins
exactly as the layout has them. ``make check-pins`` holds the top's abstract
to the order above: every pin on its edge, host lanes 0 to 7 and the channel
on the north edge in the host PHY's order, PC0 and then PC1 on the south edge
in their PHYs' order, each on its own half, and the rest on the west edge.

On the release layout (run release-1.0-2) the built pins keep every edge and
the PHYs' order within each lane as well, with the drive enable last, on the
lane and on the top. An earlier layout had the enable second among the read
pins, because the lane's pin plan matched it with the read data's pattern.

.. include:: pin_order.rst

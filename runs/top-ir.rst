Top: static IR drop
===================

The top's share of the static drop is 1.5%. The last whole sign-off of the
top, on the earlier floorplan, read 2.50% on VDD and 1.67% on VSS with each
bump fed along 16 um of its strap. This record follows the drop on the
floorplan of 143 band rows and a 6-row north strip, and the grid change that
brings it within the limit.

Every figure comes from ``signoff run --only ir`` (``ir,grid`` on the routed
top), each into its own folder under ``build/``, with a copy of the
configuration that points ``files.def`` at the layout under test. The copy
also sets ``power.macro_mw.mrdb_lane = 7.285``, the lane's own sign-off
figure. Without a lane report in the build the sign-off counted the lanes at
0 mW (31.6 mW in all instead of 89.8 mW) and said nothing of it, which read
about 0.03% low on VDD.

The IR check extracts the signal wires, so it needs a routed top. Each grid
was first judged on the candidate's routed top with its grid redrawn by the
variant's grid script in a scratch session, signal wires unchanged. The
global route of each was judged on its own placement (floorplan to placement
through make, about 10 s). The kept grid was then routed through make and
checked again.

Cause
-----

The worst nodes are the SRAMs' supply pins. On the first grid the sign-off
reads:

.. code-block:: text

   fail drop/VDD: 2.475 % (at most 1.5), 17.3 mV at u_sram_pc0_rd_a.u_macro (113.584, 13.92)
   fail drop/VSS: 1.6571 % (at most 1.5), 11.6 mV at u_sram_pc0_wr_b.u_macro (92.254, 13.92)

The cells next to ``u_sram_pc0_rd_a`` read 0.691 V on VDD, about 9 mV down,
so the drop splits into two legs of about equal size. Over the SRAM, the pins
halfway between the SRAM grid's two M6 pairs (21.6 um apart, at y = 2.7 and
24.3 um) send their current along 10.8 um of 0.12 um M5, which is why the
worst node sits at y = 13.92 um. Beyond the SRAM, the band's current runs on
M8 to its rail's nearest M9 column, up to 25 um east or west. M8 and M9 carry
0.401 ohm a square in the check, as M7 does, so the 1.6 um M8 straps every
10.8 um are no low-ohm plane.

Variants
--------

In (a) each SRAM's M7 straps lie over its M5 straps, joined by single-cut
stacks M5 to M7 in nine rows 3.072 um apart, with M6 only as landing pads
(0.12 x 0.032 um), and the SRAM keeps its two M6 pairs. Tracks are the M6
tracks over ``u_sram_pc0_rd_b`` (the same over ``u_sram_pc1_rd_a``) that the
grid's M6 shapes or their spacing take, of 446 over the macro and its halo.
Overflow is the final overflow of the placement stage's global route
(``reports/congestion.txt``).

=======================================================  ======  ======  ======  ========
grid                                                     VDD     VSS     tracks  overflow
=======================================================  ======  ======  ======  ========
first grid: M8 every 10.8 um, two M6 pairs over an SRAM  2.475%  1.657%  24      15
(b) three M6 pairs over an SRAM, 10.8 um apart           1.932%  1.333%  36      15
(c) M8 every 5.4 um                                      1.434%  1.379%  24      31
(c) and (b)                                              1.078%  1.041%  36      32
(c) and (a)                                              0.981%  0.925%  35      15
(kept) (c) and (b), routed                               1.077%  1.040%  36      72
=======================================================  ======  ======  ======  ========

The routed row's overflow is that of the route stage's own global route.
The worst node stayed at ``u_sram_pc0_rd_a`` (VDD) and ``u_sram_pc0_wr_b``
or ``u_sram_pc1_rd_b`` (VSS) in every variant.

The overflow moves by up to 17 tracks between grids that differ only on M8,
which no signal uses, so differences of that size are the global router's
own scatter. None of the grids made the band's route worse than that.

Kept
----

The kept grid is (c) and (b): M8 every 5.4 um (1.6 um straps, 1.1 um apart,
over the whole die) and three M6 pairs over each SRAM. Both are the grid
generator's own straps and vias, with the cut pitches the grid already used,
so the kit's rules that the router and the generator know hold. Variant (a)
reads 0.1% lower for the same tracks, but its M6 landing pads and single-cut
stacks are drawn by hand outside the generator's via rules (a 0.12 um M5
strap and a 0.032 um M6 line have no via rule in the kit's LEF), and only the
sign-off's DRC deck could clear them.

The routed top (``make route-top``, 4 minutes on 3 threads) reads:

.. code-block:: text

   pass drop/VDD: 1.0774 % (at most 1.5), 7.54 mV at u_sram_pc0_rd_a.u_macro (113.584, 13.92)
   pass drop/VSS: 1.0404 % (at most 1.5), 7.28 mV at u_sram_pc1_rd_b.u_macro (240.214, 13.92)
   PASS  grid         7 of 7 items passed

The router left 33 markers, all at the west edge (x below 0.1 um), where the
west pins meet the core's M6 straps, the same kind and place as the
candidate's 31. None lies over the band or the SRAMs. The route stage's global
route ended at 72 gcell edges short against the candidate's 2, all of which
the detailed route closed. Slack after routing: setup +9.2 ps and hold +42.5 ps
at SS, hold +9.5 ps at FF.

Not run
-------

- No whole sign-off. The DRC deck did not run on the new grid: the M8 straps
  keep the 1.0 um spacing that the LEF asks of wide M8, and the M6 straps over
  the SRAMs are the same straps as before, but the deck itself is unchecked.
- Power and IR ran on the top with the lane's views from the candidate and the
  committed pins and floorplan scripts. The pending row ``mrdb:ir`` must go
  once a whole run confirms the drop.
- Variant (a) without (c) was drawn first with no SRAM M6 straps at all. The
  core's M6 straps then crossed the SRAMs and its landing pads overlapped
  them, so that layout was shorted and its runs were stopped. Its fixed form,
  which keeps the SRAM's two M6 pairs, is the row in the table.

ECO stage on the routed lane
============================

Release 1.1 changes the next state of the sixteen error flags of the lane's
two PRBS checkers (``u_host_checker.errors`` and ``u_dram_checker.errors``),
so that a UI ending a run of 31 zeros counts an error. The change adds no
flop: the run test reads the same 31-UI history as the existing check. This
record is the first run of the ECO flow, in a working checkout on the
release 1.0 databases of run ``release-1.0-2`` (commit 149af7e), with the RTL
patch in ``eco/``.

Cones
-----

The patched RTL was synthesized with the release's script and settings. We
first compared every register's cone in the two netlists by structure
(cells by kind, registers and ports by name). That found 3,534 register
pins changed, all over the lane: synthesis maps the whole flat design at
once, so an unrelated cone can come out as a different but equal set of
gates. Copying those would have replaced half the lane. The stage therefore
copies only the registers that the RTL patch changes, given by name in
``flow/eco.mk``, and leaves the other 3,156 registers whose cones were
mapped differently with the release's logic. Sign-off's equivalence check
then proves the whole ECO netlist against the new synthesis.

.. code-block:: text

   eco_cones: 16 register pins changed, 173 cells, 183 new nets, 103 leaves
   eco_cones: 3156 other registers whose cone synthesis mapped differently are kept; equivalence with the new netlist proves them

The leaves are flop outputs (history, fill count, ``wr_slice``, the capture
FIFOs' read data, ``prbs_control``, ``mode_mr_q``) and the ``core_rst_n``
port, which the stage takes behind its input buffer so that the port keeps
one load.

Stage
-----

The first run padded hold at 17 scan inputs of the release with
``repair_timing -hold -hold_margin 0``, because the repair pads endpoints
that pass narrowly. With a margin just under zero it adds nothing there, and
the stage now changes only the new cells and the nets that they touch. The
whole stage takes 7 s on 8 threads.

==========================================  ==========
figure                                      value
==========================================  ==========
cells added (``eco_cell_*``)                173
cells removed (the old cones)               70
cells resized or moved                      0
nets new, removed, rerouted (DEF compare)   183, 80, 167
first-stage nets, changed                   28, none
nets rerouted (sign-off's frozen check)     410
==========================================  ==========

The router's own passes ended with 0 violations after five iterations.
The stage fails if any wire of the first synchronizer stages changes
(``eco_wires.py``). A copy of the ECO's DEF with one segment of an hwck
balancing net cut fails it, as it should (``make check-eco-wires-cases``).

Timing
------

The flow's extraction read setup at SS from +44.6 ps before the stage to
+37.3 ps after. The worst path starts at ``mode_mr_q``, which now also
feeds the DRAM checker's new cone, so its net carries more load. Sign-off
on the ECO lane read +40.2 ps setup and +8.2 ps hold (release 1.0: +42.5
and +8.2), and hwck's first-stage skew stayed at 14.4 ps at SS.

The lane's abstract came out byte for byte equal to release 1.0's, and its
timing models differ only in the last digits. The top, timed with the new
views on the extraction of its last ECO round, read +9.9 ps setup at SS and
+13.7 ps hold at FF in MR mode (+12.5 ps in shift and 1N mode), as in
release 1.0, so the top needs no repair: its
DEF is written unchanged and only its GDS takes the new lane.

Sign-off's frozen check refuses a start DEF whose content equals the final
one (``frozen.start is the final layout itself``), and its timer cannot read
the release's database (``incompatible database schema revision 0.139 >
0.129``). The top's ``[frozen]`` table therefore starts from the release's
netlist and holds ports, netlist, logic and clock tree, and ``make
check-eco-top`` compares the top's DEF with the release's byte for byte.

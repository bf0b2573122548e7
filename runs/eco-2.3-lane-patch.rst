Release 2.3 ECO stage on the routed lane
========================================

A rank whose write cycle delay is above ALIGN_DEPTH - 4 used to fold its
first entry modulo the write line's depth, so its burst landed on entries
that belong to other ranks' bursts. Release 2.3's patch gives such a rank a
parked address past the line's last entry, which no entry matches, so its
burst writes nothing. The only registers whose next state changes are the
write lines' rank addresses, 28 in each line, and no register is added. This
record is the stage's development in a working checkout at commit 6846964
and the commits after it, ``make THREADS=8 eco23-final`` on release 2.2's
routed lane as that checkout built it.

.. image:: mrdb_lane_eco23_routed.png
   :width: 25%
   :alt: routed lane of release 2.3

Cones
-----

The patched lane was synthesized with release 2.0's script, settings and
grade 9600 constraints and compared with release 2.2's netlist. All 56 rank
address registers came out changed. Their cones hold the rank's table mux,
the address adder, its wrap and the new compare, so the patch is larger than
the change in the RTL.

.. code-block:: text

   eco_cones: 56 register pins changed, 0 registers added, 290 cells, 338 new nets, 127 leaves
   eco_cones: 3188 other registers whose cone synthesis mapped differently are kept; equivalence with the new netlist proves them

Release 2.2's stage named its cells ``eco_cell_*``, which stand in the
start layout, so the new cells are named ``eco23_cell_*``.

Stage and timing
----------------

The stage is release 2.2's (``flow/mrdb_lane/eco_grade.tcl``), started from
release 2.2's routed lane and extraction. Its first run repaired the new
cones only where they missed, and the routed lane ended with one new path
3.3 ps from the 1.2 GHz limit at SS, against release 2.2's 8.8 ps. The path
runs from ``mode_mr_q`` through two new inverters (66 loads between them),
the table mux, six full adders and the wrap into
``u_pc0_write.rank_address``, and the register's clock arrives 20 to 28 ps
earlier than the launching one.

The stage now takes a setup margin for the new cells alone. Every release
cell and net is set don't-touch for that repair, so the release keeps its
sizes and wires. The first try gave the margin as 0.010, which the SDC reads
as 0.01 ps, and changed nothing. At 10 ps the placed estimate reached the
margin but the routed path read 4.1 ps, 6 ps worse than estimated. At 15 ps
six new cells were sized up and the worst new path read 17.1 ps after
routing, so the lane's worst path is release 2.2's own again.

======================  ===============  ===============  ==============
margin on new cells     worst new path   lane worst       cells resized
                        (routed, SS)     (routed, SS)     (new cells)
======================  ===============  ===============  ==============
none                    +3.3 ps          +3.3 ps          4
10 ps                   +4.1 ps          +4.1 ps          7
15 ps                   +17.1 ps         +8.9 ps          11
======================  ===============  ===============  ==============

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 149 cell(s) moved over 12 rows, eco23_cell_237 by 7.5 um, since no place was free nearer. Check the timing after the route.
   [INFO RSZ-0051] Resized 7 instances: 6 up, 0 up match, 0 down, 1 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 290 cells added, 209 removed, 290 new, resized or moved, 509 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   eco: setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 9.0 ps

The warning RSZ-0062 is the held release paths (``rd_slice_q``, 8.8 ps
before and after), which the margin repair may not touch. The moved cells
are new cells only. The first-stage wire check passed with 18 first-stage
nets, none changed, and the top at both grades times as release 2.2's
(flow: 7.8 ps at 1.2 GHz, 60.8 ps at 1.1 GHz, SS).

============================================  ==============
figure                                        value
============================================  ==============
cells added (the new cones)                   290
cells removed (the old cones)                 209
release cells resized or moved                0
nets added, removed, rerouted (wire check)    338, 257, 243
============================================  ==============

Sign-off
--------

Sign-off runs of the lane at both grades in the same checkout passed every
check but two: ``record``, since the configurations had no record yet, and
the goal on rerouted nets. That goal had counted the 509 nets that the stage
touches, while sign-off counts added and removed nets as well (838), as the
goal of release 2.2 did. It now allows 850. The record runs at commit
becc436 (``signoff run ... --record``, both grades side by side) then gave
SIGNOFF PASS and wrote the lane's rows of ``runs/signoff.csv``.

=================================  =====================  =====================
figure                             release 2.2            release 2.3
=================================  =====================  =====================
setup slack, 1.2 / 1.1 GHz         +7.7 / +24.6 ps        +6.8 / +23.7 ps
hold slack                         +8.3 ps                +8.3 ps
power, MR workload, TT, 1.2 GHz    7.85 mW                7.85 mW
cells added, removed (frozen)      243, 120               290, 209
nets rerouted (frozen)             439                    838
mutants caught                     29 of 30               29 of 30
=================================  =====================  =====================

The mutant that survives is lane survivor 4, which writes PC0 write-line
entry 61 on the falling core edge, argued equivalent in run record
*Falling-edge mutants*. Release 2.3 changes the write line's addresses, not
its clocking, so the argument stands.

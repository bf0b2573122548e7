Top at speed grade 9600
=======================

Release 2.0's top (``mrdb_9600``) is release 1.1's patched RTL, built by the
top's scripts with the grade as a setting (``make GRADE=9600``), around the
grade's lane views (run record *Lane at speed grade 9600*). It took two
passes.

First pass
----------

The first pass kept release 1.1's floorplan inside the outline, placed the
west pins from the table of release 1.1's shapes and closed with ECO rounds on
sign-off's extraction. Those rounds read -15.7, -26.2, -12.9 and +8.0 ps of
setup at SS, then +13.8 ps three times with no cell changed (flow estimate on
sign-off's extraction). The whole runs of that pass gave setup +26.6 ps and
hold +13.8 ps at 0.833 ns.

The project's floorplan check then failed on one item of the placed top:

.. code-block:: text

   FAIL  top-lane-ports: 1 rank and reset register cells away from their lane's pins, first u_port2.core_rst_n$_DFF_P_

The register stood at y 29.16 um, 11.6 um under lane 2's pins at 40.77 um,
where the plan allows 6. Its fence (``lane_port2``, 29.08 to 39.69 um) spans
the whole height between the SRAMs and the lanes, so the fence held it while
the timing-driven placer drew it to the fence's foot, towards the logic that
drives it. Release 1.1's placement had it at 39.15 um.

Second pass
-----------

At the grade each lane's rank and reset fence now keeps to the 22 rows
(5.94 um) under the lane's pins, 34.83 to 39.69 um (commit c50397f, review
item G-12). Releases 1.0 and 1.1 keep their fence. All 104 rank and reset
registers of the placed top lie between 34.83 and 38.07 um.

.. code-block:: text

   place: setup WNS -14.3 ps, TNS -105.9 ps, hold WNS 2.3 ps
   cts: setup WNS 39.0 ps, TNS 0.0 ps, hold WNS 10.9 ps
   global_route: setup WNS -46.7 ps, TNS -98.5 ps, hold WNS 5.7 ps
   route SS: setup WNS 14.0 ps TNS 0.0 ps, hold WNS 46.1 ps TNS 0.0 ps
   route FF: setup WNS 204.2 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps

Global routing ended with no overflow and detailed routing with no
violation. The closing rounds, each on sign-off's extraction of the round
before, read these worst slacks at SS in MR mode before their repair:

=============  ===================  ======================
round          setup at SS (ps)     cells new or resized
=============  ===================  ======================
eco_signoff    -1.2                 254
eco_third      +20.1                74
eco_last       +25.2                32
eco_round5     +7.8                 0
eco_round6     +7.8                 0
eco_round7     +7.8                 0
eco_round8     +7.8                 0
=============  ===================  ======================

Hold at FF read +13.9 ps in each of the last four rounds, and the Vt stage
after them swapped no cell. The four rounds with nothing changed show that
the repair has converged. The whole top, floorplan to GDS, took 15 minutes
on 8 threads.

The floorplan check then passed ``top-lane-ports``, but failed
``top-chain-5`` with "203 flops, end not reached". The chain is whole: its
last flop, ``u_port7.rank_pc1_rd[0]``, drives ``scan_out[5]`` at the west
edge from lane 7's end through eight repair buffers, and the check followed
at most eight buffers between two scan flops, so it never saw the port.
Commit 1ff1b9d lets it follow 24, and adds a bad input that cuts chain 0
from ``scan_in[0]``; that input fails ``top-chain-0`` with "0 flops, end not
reached".

Sign-off
--------

Whole runs with ``--record`` on the second pass, in the working build at
commit c50397f (records committed as 58b91af), 8 and 13 minutes:

.. code-block:: text

   SIGNOFF OPEN mrdb_9600 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, faults, record
   SIGNOFF PASS mrdb_release2: 31 passed; not applicable: antenna, faults, record

==========================  ===============  ===============  ===============
figure                      first pass       second pass      at 1.1 GHz
==========================  ===============  ===============  ===============
setup slack, SS             +26.6 ps         +37.1 ps         +109.6 ps
hold slack                  +13.8 ps         +13.9 ps         +13.9 ps
cell area                   1,679.2 um2      1,649.1 um2      1,649.1 um2
wire length                 266,743 um       259,528 um       259,528 um
power, MR workload (TT)     97.59 mW         97.36 mW         90.50 mW
static IR drop, VDD         1.18%            1.17%            --
==========================  ===============  ===============  ===============

``mrdb_9600`` is open only where the lane is: the locked bench's two runs at
0.833 ns (run record *Locked testbench at the 9600 grade*) and the levels
check, which follows the lane's verdict.

Project checks
--------------

``make -k CHECK_FROM=release2 checks-release2`` on the second pass and
sign-off's extraction, in the working build (16 minutes, 4 threads), passed
every check and every bad input failed as it must:

.. code-block:: text

   168 passed, 0 failed   check-scan
   139 passed, 0 failed   check-reset
   32 passed, 0 failed    check-switch (both rates)
   20 passed, 0 failed    check-flat (MR 1.2 GHz setup +25.3 ps SS, 1.1 GHz +78.3 ps, hold +8.2 ps FF)
   100 passed, 0 failed   check-clocks (core 304.4 to 351.9 ps, 47.6 ps skew at SS)
   60 passed, 0 failed    check-pulse (SRAM pins 404.6 ps at SS, bound 399.8)
   4 passed, 0 failed     check-cells (no SLVT; 17,418 cells a lane, 13,620 in the top)
   6 passed, 0 failed     check-first-stage (hwck 7.2, rck0 -6.5, rck1 -4.7 ps at SS)
   66 passed, 0 failed    check-floorplan (lane 27, top 39)

Weakness found: the SRAM clock pins' low phase at SS is 404.6 ps, 4.8 ps
above the bound of 48% of the period (399.8 ps). Their high phase is
428.1 ps, so the tree to the SRAMs stretches the high phase by about 12 ps,
where the lanes' clock gates see at least 407.5 ps low. On the first pass
the same check gave at least 413.4 ps (README at commit 41a777f). Flat
timing at SS on the same extraction traces the tree to
``u_sram_pc0_rd_a``: the mux's output has a high phase of 416.8 ps, and the
eight buffers below it (BUFx16f to BUFx4 and BUFx8, LVT) lengthen it by 0.0,
1.8, 0.8, 1.3, 3.3, 4.5, 2.8 and -2.9 ps, to 428.5 ps at the pin, the two
BUFx4 stages most. The first pass's tree was not kept, so what changed
between the passes is not known.

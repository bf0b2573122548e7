Resolution time constant of the synchronizer flop
=================================================

The plan gave the MTBF of a parked strobe for an assumed tau of 10, 15 and
20 ps, because the kit gives none, and at 20 ps the Gray synchronizer of
such a strobe fails about every 6 days per FIFO at 1.2 GHz (*Design review*,
item G-4). This run measures tau and the window T0 of ``DFFASRHQNx1``, the flop
of every synchronizer, in RVT, LVT and SLVT at SS (0.63 V, 100 C).

Method
------

``tests/cases/tau/flop_resolution.sp`` simulates the cell from the kit's
netlist with the kit's SS models in ngspice. The cell sees a clock edge that
stores the old value, then a data edge and the measured clock edge, with
25 ps ramps and 0.6 fF on QN. ``measure_tau.py`` bisects the data edge to
the capture boundary, down to a bracket of 10^-19 s, and fits clock to output
against the log of the distance from the boundary. The fit starts 20 ps above
the normal clock to output and ends where the delay stops following the
logarithm, which is where the simulator's own error decides the outcome.

.. code-block:: text

   python3 tests/cases/tau/measure_tau.py --build build/tau9600

It took about 15 minutes and exits 1, because rising data on LVT and SLVT
has no fit:

.. code-block:: text

   DFFASRHQNx1_ASAP7_75t_R      rise     90.8   263.8   17.22      17.1      5   126.1 to  242.6   2.36 1.0e-15 to 1e-12
   DFFASRHQNx1_ASAP7_75t_R      fall     84.7   604.7   23.79      9.28      7   104.7 to  460.8   5.69 8.1e-19 to 3e-12
   DFFASRHQNx1_ASAP7_75t_L      rise     64.1   110.1 no logarithmic region of 4 points 20 ps above tcq
   DFFASRHQNx1_ASAP7_75t_L      fall     62.7   330.0   14.36       9.1      7   131.4 to  330.0   2.84 2.8e-20 to 3e-14
   DFFASRHQNx1_ASAP7_75t_SL     rise     49.2    64.2 no logarithmic region of 4 points 20 ps above tcq
   DFFASRHQNx1_ASAP7_75t_SL     fall     50.8   324.0   13.43      6.12     13    73.0 to  275.1   1.83 2.0e-19 to 8e-13
   tau not measured for every case

Results
-------

=====  ====  ========  ========  =======  ======  ============  ========
cell   data  tcq (ps)  tau (ps)  T0 (ps)  points  fit (ps)      rms (ps)
=====  ====  ========  ========  =======  ======  ============  ========
RVT    rise  90.8      17.2      17.1     5       126 to 243    2.4
RVT    fall  84.7      23.8      9.3      7       105 to 461    5.7
LVT    rise  64.1      --        --       --      --            --
LVT    fall  62.7      14.4      9.1      7       131 to 330    2.8
SLVT   rise  49.2      --        --       --      --            --
SLVT   fall  50.8      13.4      6.1      13      73 to 275     1.8
=====  ====  ========  ========  =======  ======  ============  ========

On rising data the LVT and SLVT delay stops rising at 110 ps and 64 ps, at
the simulator's precision, before a logarithmic region begins. The RVT
falling fit has local slopes of 22 to 29 ps, which we read as 22 to 25 ps.

MTBF
----

The plan's formula is MTBF = e^(S/tau)/R, with R = 6.0 x 10^8 a second at
1.2 GHz and 5.5 x 10^8 at 1.1 GHz for a window of 20 ps, and S = 671 and
910 ps at 1.2 GHz, 750 and 1,020 ps at 1.1 GHz, for the Gray bits and the
falling chain. Each figure is per FIFO with a parked strobe, first for the
window of 20 ps and then with R scaled to the measured T0. "Both" weighs
rising and falling data equally, and LVT takes its falling figure for both.

===========  ============  =============================  ===============================
clock (GHz)  flop, data    Gray bits                      falling chain
===========  ============  =============================  ===============================
1.2          RVT, rising   4.4 / 5.2 years                4.7 x 10^6 / 5.5 x 10^6 years
1.2          RVT, falling  0.8 / 1.8 hours                2.2 / 4.6 years
1.2          RVT, both     1.6 / 3.5 hours                4.3 / 9.3 years
1.2          LVT, both     1.0 x 10^4 / 2.2 x 10^4 years  1.7 x 10^11 / 3.8 x 10^11 years
1.2          SLVT, both    2.6 x 10^5 / 8.6 x 10^5 years  1.4 x 10^13 / 4.6 x 10^13 years
1.1          RVT, rising   470 / 550 years                3.0 x 10^9 / 3.6 x 10^9 years
1.1          RVT, falling  25 hours / 2.2 days            240 / 515 years
1.1          RVT, both     2.1 / 4.4 days                 480 / 1,030 years
1.1          LVT, both     2.7 x 10^6 / 6.0 x 10^6 years  4.0 x 10^14 / 8.8 x 10^14 years
===========  ============  =============================  ===============================

At 671 ps an MTBF of one year needs tau of 17.9 ps at most, and 10^4 years
needs 14.4 ps. A module has 240 FIFOs (three in a lane, eight lanes, ten
chips), so with every strobe parked the LVT flop gives 42 to 94 years a
module at 1.2 GHz, and the RVT flop 25 to 53 seconds at 1.2 GHz and 12 to 27
minutes at 1.1 GHz.

Decision
--------

At speed grade 9600 the lane's 33 synchronizer flops, every ``DFFASRHQNx1``
in the lane, are LVT (run ``lane-9600``, pass 4). LVT is unrestricted, and
SLVT gains little more while its rising data is no better measured. The
top's own synchronizers stay RVT. Their data changes only at APB accesses,
clock switches and resets, and at a sustained 10^4 APB accesses a second the
request synchronizer has an MTBF of 230 to 500 years a chip. Releases 1.0
and 1.1 keep their RVT synchronizers, 2.1 to 4.4 days per FIFO at 1.1 GHz.
They are frozen, so *MRDB core plan* (section Crossing edge of a capture
FIFO) lists this as a weakness and nothing is changed.

Doubts
------

- Default tolerances with gear integration. A tighter reltol fails the
  operating point, so the bisection's depth rests on them.
- Rising and falling data give different tau, perhaps because they leave a
  different loop of the flop balanced. Rising data on LVT is unmeasured, and
  its bound rests on the RVT flop, where rising data resolved faster.
- The SS model card carries no voltage or temperature. The 0.63 V and 100 C
  come from the SS Liberty.
- The kit's cards are written for BSIM-CMG 107 and run on the 111 model that
  ngspice loads.
- The sources are ideal ramps and the load is 0.6 fF, not the second stage
  and its wire.
- S counts the RVT flop's 95 ps clock to output for every flavour, so the
  LVT figures are low by the 20 ps or so that LVT saves.
- The top's figure scales with the APB access rate. At 10^6 accesses a
  second, sustained, it is 2 to 5 years a chip.

Release 2.3
===========

Run ``release-2.3`` is one ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit d5ef343, with ``build/`` an empty cache folder.
It rebuilt release 2.0 at both levels from synthesis to GDS, ran release
2.2's ECO stage on release 2.0's routed lane and release 2.3's on release
2.2's, ran ``signoff run --release`` on the four configurations of release
2.3, ran release 2.3's directed runs at both MR periods, and ran the
project's checks on the 2.3 layout. It took 160 min (wall clock) on 15 cores, with CI on a fresh clone of commit 6cc188d beside it at a lower priority for its first 65 minutes. Releases 2.1 and 2.2 are signed
off by ``make signoff-release2``, and releases 1.0 and 1.1 by ``make
signoff-release1``, which this run did not call. Their last sign-off is run
``release-2.2`` and run ``release-2.1``.

Verdicts
--------

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release, commit d5ef343
   PASS retrain_miss at 0.833 ns
   PASS recentre at 0.833 ns
   PASS reset_strobes at 0.833 ns
   PASS write_delay_range at 0.833 ns
   PASS retrain_miss at 0.909 ns
   PASS recentre at 0.909 ns
   PASS reset_strobes at 0.909 ns
   PASS write_delay_range at 0.909 ns
   SIGNOFF PASS mrdb_lane_eco23_8800: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrdb_lane_eco23: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS mrdb_eco23_8800: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS mrdb_eco23: 32 passed; not applicable: antenna, faults
   sign-off: 0 of 11 steps failed

Each configuration's main figures lie within 2% of ``signoff.csv``. Release
2.3's rows there were written by whole runs with ``--record`` on the same
layout in a working checkout before this run (run record *Release 2.3 ECO
stage on the routed lane*), and committed in becc436 and d5ef343.
``tb/pending`` holds no sign-off row.

Layouts
-------

The final DEF and netlists of release 2.0 at both levels, release 2.2's
lane DEF and abstract, and release 2.3's lane DEF, netlist and abstract and
top DEF equal those that the working checkout built for the ECO stage's
development (run record *Release 2.3 ECO stage on the routed lane*) byte for
byte. Release 2.2's lane there was built before the stage's script gained
its margin setting, so that script gives release 2.2's ECO exactly as
before. The lane's abstract and the top's DEF are release 2.0's byte for
byte. The pictures ``mrdb_9600_routed.png`` and
``mrdb_lane_eco23_routed.png`` equal this run's.

Figures
-------

Lane figures are of one lane.

==========================  ==============  ==============  ==============  ==============
figure                      lane 2.2        lane 2.3        top 2.2         top 2.3
==========================  ==============  ==============  ==============  ==============
setup slack, SS, 1.2 GHz    +7.7 ps         +6.8 ps         +37.3 ps        +37.7 ps
setup slack, SS, 1.1 GHz    +24.6 ps        +23.7 ps        +109.5 ps       +109.3 ps
hold slack                  +8.3 ps         +8.3 ps         +13.9 ps        +13.9 ps
cells placed                17,541          17,622          13,620          13,620
cell area                   3,391.2 um2     3,399.3 um2     1,649.1 um2     1,649.1 um2
power, MR, TT, 1.2 GHz      7.85 mW         7.85 mW         97.58 mW        97.65 mW
power, MR, TT, 1.1 GHz      7.36 mW         7.37 mW         90.85 mW        90.92 mW
static IR drop, worse rail  0.40%           0.40%           1.17%           1.17%
mutants, all / control      29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20
bench runs, time in all     41.1 s          69 s            44.0 s          65 s
==========================  ==============  ==============  ==============  ==============

Release 2.2's figures are those of run ``release-2.2``. Mutants and bench
times are those of the 1.2 GHz configurations, and the 1.1 GHz ones caught
the same. The top's power counts its eight lanes. The lane's worst setup
path at 1.2 GHz is the SRAM read data from ``rd_slice`` into
``rd_slice_q``, whose cells are release 2.0's. Release 2.3's ECO targets
held: 290 cells added, none resized, at most 850 nets changed, and the slack
goals of 5 ps at 1.2 GHz and 15 ps at 1.1 GHz. Sign-off notes that the
bench's runs took 60 to 69 s in all, over the 40 s it aims at, on a machine
that also ran CI and another sign-off run.

Mutants
-------

Every configuration caught 29 of 30 mutants and 20 of 20 in control logic,
at both grades. In the lane the survivor is lane survivor 4, which writes
PC0 write-line entry 61 on the falling core edge, argued equivalent in run
record *Falling-edge mutants*. In the top it is survivor 6, as in release
2.2:

.. code-block:: text

   survivor 6 (all): top_switch.sv:102: the arm 'CENTRE: begin' is never taken, in the logic of u_switch.asked_q

It is argued equivalent in run record *Strobe returns after a core reset*,
without a proof.

Project checks
--------------

``make -k CHECK_FROM=release23 checks-release23`` on the 2.3 layout
passed every check at both grades, and every bad input failed as it must. Flat timing gives MR setup +25.2 ps at SS at 1.2 GHz and
+78.2 ps at 1.1 GHz, and hold +8.2 ps at FF, as in release 2.2. The lane's
first-stage skew is 8.0 ps at most (rck0 at SS), against 15 ps. The SRAM
clock leads by 3.4 ps at FF, and with the macro at 0.7 the earliest SRAM
data reaches a lane 157.7 ps after its mean, against 100 ps. The SRAM clock
pins' low phase at SS is 404.6 ps at 1.2 GHz against 399.8 ps. The clock
switch keeps 415.7 ps at 1.2 GHz and 453.7 ps at 1.1 GHz at SS. All 20
lane chains and the top's 8 shift through. The ECO's own checks passed: the
top's DEF equals release 2.0's, and the first-stage wire check fails on a
copy with one first-stage net cut short.

``make handoff`` built release 2.3's views from the run's build folder, with the MANIFEST naming commit d5ef343 and the databases ``mrdb_lane_eco23`` and ``mrdb_eco23``.

Not checked here: the hand-off views in a chip-level run, the mutants at
other seeds, and releases 2.1 and 2.2, whose sign-off this run did not
repeat.

Release 2.2
===========

Run ``release-2.2`` is one ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit dcbcbb3, with ``build/`` an empty cache folder.
It rebuilt releases 1.0, 1.1 and 2.0 at both levels from synthesis to GDS,
as the frozen tables of the later releases start from them, ran release
2.2's ECO stage on release 2.0's routed lane, ran ``signoff run --release``
on the eight configurations of releases 2.1 and 2.2, ran ``reset_strobes``
at both MR periods, and ran the project's checks on the 2.0 and 2.2 layouts.
It took 142 min (wall clock) on 15 cores, with CI on a fresh clone of the
same commit beside it at a lower priority for its first 48 minutes. Releases
1.0 and 1.1 are signed off by ``make signoff-release1``, which this run did
not call; their last sign-off is run ``release-2.1``.

Verdicts
--------

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release, commit dcbcbb3
   SIGNOFF PASS mrdb_lane_release2: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mrdb_lane_9600: 29 passed; not applicable: macros, antenna, levels, goals, faults
   SIGNOFF PASS mrdb_lane_eco22: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS mrdb_release2: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS mrdb_lane_eco22_8800: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrdb_9600: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS mrdb_eco22: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS mrdb_eco22_8800: 32 passed; not applicable: antenna, faults
   PASS reset_strobes at 0.833 ns
   PASS reset_strobes at 0.909 ns
   sign-off: 0 of 18 steps failed

Each configuration's main figures lie within 2% of ``signoff.csv``. Release
2.2's rows there were written by whole runs with ``--record`` on the same
layout in a working checkout before this run, and committed in dcbcbb3.
``tb/pending`` holds no sign-off row.

Layouts
-------

The final DEF and netlists of releases 1.0, 1.1 and 2.0 at both levels equal
run ``release-2.1``'s byte for byte. Release 2.2's lane DEF, netlist and
abstract, and its top DEF, equal those of the ECO stage's first run (run
record *Release 2.2 ECO stage on the routed lane*), so the stage repeats
exactly. The lane's abstract and the top's DEF are release 2.0's byte for
byte, and the pictures ``mrdb_9600_routed.png`` and
``mrdb_lane_eco22_routed.png`` are this run's.

Figures
-------

Release 2.1 is release 2.0's layout, and release 2.2 its ECO. Lane figures
are of one lane.

==========================  ==============  ==============  ==============  ==============
figure                      lane 2.1        lane 2.2        top 2.1         top 2.2
==========================  ==============  ==============  ==============  ==============
setup slack, SS, 1.2 GHz    +7.2 ps         +7.7 ps         +37.1 ps        +37.3 ps
setup slack, SS, 1.1 GHz    +31.8 ps        +24.6 ps        +109.6 ps       +109.5 ps
hold slack                  +8.3 ps         +8.3 ps         +13.9 ps        +13.9 ps
cells placed                17,418          17,541          13,620          13,620
cell area                   3,376.5 um2     3,391.2 um2     1,649.1 um2     1,649.1 um2
power, MR, TT, 1.2 GHz      7.80 mW         7.85 mW         97.21 mW        97.58 mW
power, MR, TT, 1.1 GHz      7.32 mW         7.36 mW         90.51 mW        90.85 mW
static IR drop, worse rail  0.40%           0.40%           1.17%           1.17%
mutants, all / control      29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20
bench runs, CPU time        42.3 s          41.1 s          36.1 s          44.0 s
==========================  ==============  ==============  ==============  ==============

Mutants and bench times are those of the 1.2 GHz configurations, and the
1.1 GHz ones caught the same. The top's power counts its eight lanes. At
1.1 GHz the 2.2 lane loses 7.2 ps against 2.1 on ``core_rst_n`` into a PRBS
checker's error flag, which the new cones' reset inverter loads (run record
*Release 2.2 ECO stage on the routed lane*). Release 2.2's ECO targets held:
243 cells added, none resized, and the slack goals of 5 ps at 1.2 GHz and
15 ps at 1.1 GHz.

Mutants
-------

Every configuration caught 29 of 30 mutants and 20 of 20 in control logic,
at both grades. In the lane the survivor is lane survivor 4, argued
equivalent in run record *Testbench runs for release 1.1 on the frozen RTL*.
In the top it is survivor 6 in both releases:

.. code-block:: text

   survivor 6 (all): top_switch.sv:102: the arm 'CENTRE: begin' is never taken, in the logic of u_switch.asked_q

It removes the clear of the switch control's requested flag when centring
ends, and is argued equivalent in run record *Strobe returns after a core
reset*, without a proof. In release 2.2 the top's earlier survivor 3 (lane
2's rck1 FIFO forgetting a failed edge of its window) is caught by the
stopped return that ``resets`` now has. Release 2.1's top at 0.909 ns caught
29 of 30 where run ``release-2.1`` caught 28: ``clock_switch`` spreads its
switches to 1N over the 1N period since that run, and the core mux's mutant
no longer survives, which closes the open item ``top-mutants-0909``.

Sign-off notes that the bench's runs took 41 to 44 s in all at 1.2 GHz and
34 to 47 s at 1.1 GHz, over the 40 s it aims at. The run was on a loaded
machine.

Project checks
--------------

``make -k CHECK_FROM=release22 checks-release22`` on the 2.2 layout passed
every check at both grades, and every bad input failed as it must. Flat
timing gives MR setup +25.2 ps at SS at 1.2 GHz and +78.2 ps at 1.1 GHz, and
hold +8.2 ps at FF. The lane's first-stage skew is 8.0 ps at most (rck0 at
SS, 6.5 ps in release 2.0's layout), against 15 ps. The SRAM clock leads by
3.2 ps at FF, and with the macro at 0.7 the earliest SRAM data reaches a lane
154.2 ps after its mean, against 100 ps. All 20 lane chains and the top's 8
shift through, although the ECO's fifteen new flops a lane are on none of
them. The ECO's own checks passed: the top's DEF equals release 2.0's, and
the first-stage wire check fails on a copy with one first-stage net cut
short. ``checks-release2`` on the 2.0 layout passed as in run
``release-2.1``.

``make handoff`` built release 2.2's views from the run's build folder in
13 s, and ``make handoff-2.1`` release 2.1's. The lane and top abstracts and
the top netlist of the two equal each other, and release 2.1's equal those
of run ``release-2.1``.

Not checked here: the hand-off views in a chip-level run, and the mutants
of the top at other seeds.

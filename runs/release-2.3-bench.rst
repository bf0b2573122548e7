Release 2.3 with the held-read bench
====================================

Run ``release-2.3-bench`` is one ``make THREADS=8 signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 8943c28, with
``build/`` an empty cache folder. That commit adds the 1N part of ``holds``
and ``make bench-faults`` (run record *Held reads in 1N mode*) to the flow
of run ``release-2.3``. The RTL, constraints and layout scripts are those
of d5ef343. The run rebuilt release 2.0 at both levels, ran release 2.2's
and release 2.3's ECO stages, ran ``signoff run --release`` on the four
configurations of release 2.3, ran release 2.3's directed runs and the
fault check, and ran the project's checks on the 2.3 layout. It took 85 min
on 15 cores, with CI on a fresh clone of the same commit beside it at a
lower priority for its first 29 min. Later commits change only the fault
row's id (now ``read-tag``, printed here as ``32``) and documents.

Verdicts
--------

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release, commit 8943c28
   PASS retrain_miss at 0.833 ns
   PASS recentre at 0.833 ns
   PASS reset_strobes at 0.833 ns
   PASS write_delay_range at 0.833 ns
   PASS retrain_miss at 0.909 ns
   PASS recentre at 0.909 ns
   PASS reset_strobes at 0.909 ns
   PASS write_delay_range at 0.909 ns
   SHOWN fault 32 (rtl/top_sequencer.sv:163, run holds) at 0.833 ns: 158 errors, first: ERROR 2354.067 ns: edge 2383 host_rdata lane 0 = c6, expected 1d in bits ff
   SHOWN fault 32 (rtl/top_sequencer.sv:163, run holds) at 0.909 ns: 208 errors, first: ERROR 2384.067 ns: edge 2291 host_rdata lane 0 = b5, expected 2f in bits ff
   2 of 2 fault runs showed their fault
   SIGNOFF PASS mrdb_lane_eco23_8800: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrdb_lane_eco23: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS mrdb_eco23_8800: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS mrdb_eco23: 32 passed; not applicable: antenna, faults
   sign-off: 0 of 11 steps failed

Sign-off's bench ran the twelve runs, ``holds`` with its new part among
them, and passed in all four configurations. Every recorded figure matched
its row of ``signoff.csv``, which this run did not rewrite.

Figures
-------

Lane figures are of one lane. The figures equal those of run
``release-2.3`` but for the bench time.

==========================  ==================  ==================
figure                      lane                top
==========================  ==================  ==================
setup slack, SS, 1.2 GHz    +6.8 ps             +37.7 ps
setup slack, SS, 1.1 GHz    +23.7 ps            +109.3 ps
hold slack                  +8.3 ps             +13.9 ps
power, MR, TT, 1.2 GHz      7.85 mW             97.65 mW
static IR drop, worse rail  0.40%               1.17%
mutants, all / control      29/30, 20/20        29/30, 20/20
line coverage               99.6% (470 of 472)  99.3% (848 of 854)
branch coverage             99.5% (194 of 195)  98.6% (350 of 355)
bench runs, 1.2 / 1.1 GHz   21.3 / 21.2 s       21.0 / 23.6 s
==========================  ==================  ==================

The mutant counts of both grades are those of run ``release-2.3``, with
the same survivors: lane survivor 4 (argued equivalent in run record
*Falling-edge mutants*) and top survivor 6 (argued equivalent without a
proof in run record *Strobe returns after a core reset*). The bench's
twelve runs took 21 to 24 s in all, under sign-off's 40 s aim. In run
``release-2.3`` the same figure read 60 to 69 s, with CI and another
sign-off run on the machine for longer.

Layouts and project checks
--------------------------

The pictures ``mrdb_9600_routed.png`` and ``mrdb_lane_eco23_routed.png``
that this run drew equal those committed from run ``release-2.3`` byte for
byte, and so does release 2.2's lane picture. ``make -k
CHECK_FROM=release23 checks-release23`` passed every check at both grades,
and every bad input failed as it must, with the figures of run
``release-2.3``: flat MR setup +25.2 ps at SS at 1.2 GHz and +78.2 ps at
1.1 GHz, hold +8.2 ps at FF, first-stage skew 8.0 ps at most, SRAM clock
lead 3.4 ps at FF, earliest SRAM data 157.7 ps after the lane's mean with
the macro at 0.7, the SRAM clock pins' low phase 404.6 ps against 399.8 ps
at 1.2 GHz, and the clock switch at 415.7 ps (1.2 GHz) and 453.7 ps
(1.1 GHz) at SS.

CI
--

``.ci/run`` on a fresh clone of commit 8943c28, with an empty HOME and at
low priority beside this run, gave 17 passed, 0 failed in 29 min. The new
step ``ci-bench-faults`` showed the fault at both MR periods. Release 1.0's
top kept its control survivor 108 (a lane access acknowledged at decode),
which release 1.0's bench has never caught and release 1.1's catches with
``resets`` (run records *Testbench at alignment depth 96* and *Testbench
runs for release 1.1 on the frozen RTL*).

Not checked here: the hand-off views, which this run did not build, and
releases 1.0 to 2.2, whose sign-off this run did not repeat. CI ran the
sign-off bench of each of those releases, with the new ``holds``, and the
mutants and coverage of releases 1.0 and 1.1.

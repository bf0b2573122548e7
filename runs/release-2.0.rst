Release 2.0
===========

Run ``release-2.0`` is one ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit 27f1f3a, with ``build/`` an empty cache folder.
It rebuilt releases 1.0, 1.1 and 2.0 at both levels from synthesis to GDS,
ran ``signoff run --release`` on all eight configurations on those
databases, each into its own folder, and ran the project's checks on the
three layouts. It took 80.5 min (wall clock, at most 7.2 GB resident in one process) on 15 cores, the steps three at a time.
``make handoff``, ``make handoff-1.1`` and ``make handoff-1.0`` then built
the three releases' views from the same build folder.

The records that the release runs compare against were written by whole
runs with ``--record`` on the working build: the lanes' at commit 3d2dfb7,
the tops' at commit c50397f (run record *Top at speed grade 9600*), releases
1.0 and 1.1 in run ``release-1.1``.

A first clean-checkout run, of commit 58b91af (76.8 min), gave the same
layouts and figures but one more failure: the grade's lane step ran its
frozen check before release 1.1's lane, its start, had been built
("frozen.start: there is no file build/mrdb_lane_eco/final/mrdb_lane.def").
Commit 12412be makes the grade's sign-off steps wait for release 1.1's
layouts, and this run is the one recorded.

.. image:: mrdb_9600_routed.png
   :width: 100%
   :alt: routed top of release 2.0

The routed top of release 2.0 from this run, on release 1.1's floorplan.
The grey bands under the lanes are the fences of each lane's rank and reset
registers, 22 rows tall at the grade where release 1.1's reach down to the
SRAMs (compare the README's picture).

Verdicts
--------

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release, commit 27f1f3a
   SIGNOFF PASS mrdb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mrdb: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS mrdb_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrdb_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS mrdb_lane_release2: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mrdb_release2: 32 passed; not applicable: antenna, faults
   SIGNOFF FAIL mrdb_lane_9600 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: macros, antenna, levels, goals, faults
   SIGNOFF FAIL mrdb_9600 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: antenna, faults
   sign-off: 2 of 17 steps failed

Under ``--release`` nothing may be open, so the grade's two configurations
fail on exactly the rows that ``tb/pending`` lists for them: the locked
bench's runs ``latency_mr`` and ``lane_skew`` at 0.833 ns (run record
*Locked testbench at the 9600 grade*), and coverage, mutants and gatesim,
which need every bench run to pass; the top's levels check follows the
lane's verdict. Every other check of both passes, the frozen tables against
release 1.1 and the record included. The same databases pass every check
against the specification's 1.1 GHz limits.

Figures
-------

==========================  ==============  ==============  ==============  ==============
figure                      lane 1.1        lane 2.0        top 1.1         top 2.0
==========================  ==============  ==============  ==============  ==============
setup slack, SS, 1.2 GHz    --              +7.2 ps         --              +37.1 ps
setup slack, SS, 1.1 GHz    +40.2 ps        +31.8 ps        +29.7 ps        +109.6 ps
hold slack                  +8.2 ps         +8.3 ps         +13.7 ps        +13.9 ps
cell area                   3,523.8 um2     3,376.5 um2     1,663.2 um2     1,649.1 um2
cells placed                17,613          17,418          14,018          13,620
LVT share                   6.6%            11.0%           24.7%           26.0%
SLVT share                  0%              0%              0%              0%
synthesized cells           14,876          15,017          4,514           4,505
wire length                 106,845 um      102,428 um      263,954 um      259,528 um
static IR drop, worse rail  0.49%           0.40%           1.13%           1.17%
power, MR, TT, 1.2 GHz      --              7.82 mW         --              97.36 mW
power, MR, TT, 1.1 GHz      8.42 mW         7.32 mW         99.32 mW        90.50 mW
leakage, TT                 7.1 uW          6.5 uW          1.037 mW        1.038 mW
DRC, LVS                    pass            pass            pass            pass
==========================  ==============  ==============  ==============  ==============

Lane figures are of one lane. The top's power and leakage include its eight
lanes and SRAMs; its own leakage is too small beside the SRAM model's to
show. The lane of release 2.0 is smaller and draws less than release 1.1's
because the grade's constraints took the hold buffers off its 24 SRAM
inputs, which toggled with the data every cycle. Cells placed and the LVT
share count logic cells of the final DEF, taps and fill left out.

Releases 1.0 and 1.1
--------------------

Both rebuilt exactly. Their final DEF and netlists of both levels are equal
byte for byte in this run, the first clean run and the working build, and
their hand-off views (netlists, abstracts, Liberty, SPEF and SDC) equal
those that ``make handoff-1.1`` and ``make handoff-1.0`` built from run
``release-1.1``'s databases; the GDS files differ only in their time stamps
(compared with the BGNLIB and BGNSTR dates zeroed).Release 1.0 and the ECO of
release 1.1 gave SIGNOFF PASS under ``--release`` at both levels, as in run
``release-1.1``, their record checks included.

Project checks
--------------

``make -k CHECK_FROM=release2 checks-release2`` (a step of the run) on the
2.0 layout and sign-off's extraction passed every check at both grades, and
every bad input failed as it must:

.. code-block:: text

   168 passed, 0 failed   check-scan
   139 passed, 0 failed   check-reset
   32 passed, 0 failed    check-switch (1.1 GHz: 453.7 ps at SS, limit 450; 1.2 GHz: 415.7 ps, limit 412.5)
   20 passed, 0 failed    check-flat (MR 1.2 GHz setup +25.3 ps at SS, 1.1 GHz +78.3 ps, hold +8.2 ps at FF)
   100 passed, 0 failed   check-clocks (core 304.4 to 351.9 ps, 47.6 ps skew at SS; 34.0 ps at FF)
   60 passed, 0 failed    check-pulse (SRAM pins 404.6 ps at SS, bound 399.8 ps at 1.2 GHz; 442.6 ps, bound 436.3 ps at 1.1 GHz)
   4 passed, 0 failed     check-cells (no SLVT)
   6 passed, 0 failed     check-first-stage (hwck 7.2, rck0 -6.5, rck1 -4.7 ps at SS; at most 7.3 ps at FF)
   66 passed, 0 failed    check-floorplan (lane 27, top 39)

The first-stage skew keeps at least 7.7 ps in hand against 15 ps at SS and
FF on sign-off's extraction, where release 1.0 kept 0.6 ps; the flow's own
extraction gave at most 7.4 ps (run record *Lane at speed grade 9600*). The same checks passed on
release 1.0's layout and on release 1.1's, with the ECO's own checks (the top
layout of release 1.1 equals release 1.0's, and the first-stage wire guard
with its bad input).

The grade's 412.5 ps phase bound is the grade's own figure, 99% of the half
period at 1.2 GHz; the specification's 450 ps holds only at 1.1 GHz.

Hand-off
--------

``make handoff`` built release 2.0's GDS, LEF, netlists, Liberty at SS, TT
and FF, SPEF and SDC (MR at 1.2 and 1.1 GHz, 1N with either MR rate, shift)
of both levels into ``build/handoff`` in 15 s, with a manifest that names
commit 11f9975, release 2.0 and the databases. The first attempt at
``make handoff-1.1`` stopped: the rule of the view constraints named the
top's SDC before the Makefile set it outside the grade, so it had no source.
Commit 11f9975 mends that, and ``make handoff-1.1`` and ``make handoff-1.0``
then built those releases' views in 15 s each. Their manifests equal those
built from run ``release-1.1``'s databases except for the GDS (time stamps
only, see above) and the SPEF, whose only difference is the ``*DATE`` line.

Not checked here: the grade's bench runs under a testbench that keeps the
Spacing rule at 0.833 ns (the testbench is locked for this job), gate-level
simulation beyond sign-off's own, and the hand-off views in a chip-level
run.

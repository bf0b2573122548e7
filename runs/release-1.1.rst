Release 1.1
===========

Run ``release-1.1`` is one ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 0960a8e, with ``build/`` an empty cache folder.
It rebuilt release 1.0 at both levels, built the ECO on those databases
(records *ECO stage on the routed lane* and *Testbench runs for release 1.1
on the frozen RTL*), and ran the four whole sign-off runs and the project's
checks on both layouts. All nine steps passed, in 103 min on a machine that
also ran CI and the first release runs at the time (a load of 20 to 55 on
15 cores).

The top's whole ECO run then left one of its new mutants surviving: the
zero-run test of lane 6's host checker with its received bits held as zero
(``received[ui:0] == '0`` stuck at 1). The ``prbs`` run checked the run of
30 zeros on lane 0 alone. Commit cea4cf8 runs it on lanes 2 and 6 as well,
and a copy of the RTL with the run test cut that way fails the run. Nothing
of release 1.0 or of the layouts changed, so the ECO's two whole runs were
made again with ``--record`` on the same databases at commit 98e0d11, and
the release runs followed on those.

.. image:: mrdb_lane_eco_routed.png
   :width: 25%
   :alt: routed lane of release 1.1

The routed lane of release 1.1 from this run. The 173 new cells sit among
the PRBS checkers' flops and are not told apart at this size. The top's
picture in the README is unchanged, since its layout is release 1.0's.

Verdicts
--------

.. code-block:: text

   make signoff (record), commit 0960a8e
   SIGNOFF PASS mrdb_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mrdb: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS mrdb_lane_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrdb_eco: 31 passed; not applicable: antenna, faults, record
   sign-off: 0 of 9 steps failed
   ECO whole runs again (record), commit 98e0d11, same databases
   SIGNOFF PASS mrdb_lane_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrdb_eco: 31 passed; not applicable: antenna, faults, record
   signoff run --release
   SIGNOFF PASS mrdb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mrdb: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS mrdb_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrdb_eco: 32 passed; not applicable: antenna, faults

Lines of the ECO's second whole runs (the survivors' paths shortened to the
patched copy's folder):

.. code-block:: text

   mrdb_lane_eco
   PASS  frozen       7 of 7 items passed, 79 s
           note: placement: frozen.except allows 70 changes
   PASS  equiv        5 of 5 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 1168 s
           note: survivor 4 (all): rtl/cell_clock_gate.sv:9: u_fifo_hwck.g_sync[0].u_sync.clk inverted at pin CLK of u_pc0_write.g_entry[61].u_gate.u_icg
           note: survivor 6 (all): rtl/cell_clock_mux2.sv:16: u_fifo_hwck.u_reset_sync.u_bypass.sel stuck at 1 at pin B2 of u_fifo_rck0.u_reset_sync.u_bypass.u_mux
   PASS  goals        5 of 5 items passed, 0 s
   mrdb_eco
   PASS  frozen       4 of 4 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 1049 s
           note: survivor 6 (all): rtl/top_switch.sv:102: the arm 'CENTRE: begin' is never taken, in the logic of u_switch.asked_q
   PASS  goals        11 of 11 items passed, 0 s

The first top run had also listed ``survivor 9 (all): rtl/lane_prbs_checker.sv:41:
'received[ui:0] == '0' stuck at 1, in the logic of u_lane6.u_host_checker.zero_run``.
Lane survivor 6 is the one that earlier records number 5.

Figures
-------

==========================  ==============  ==============  ==============  ==============
figure                      lane 1.0        lane 1.1        top 1.0         top 1.1
==========================  ==============  ==============  ==============  ==============
setup slack, SS             +42.5 ps        +40.2 ps        +29.6 ps        +29.7 ps
hold slack                  +8.2 ps         +8.2 ps         +13.7 ps        +13.7 ps
cell area                   3,515.0 um2     3,523.8 um2     1,663.2 um2     1,663.2 um2
synthesized cells           14,862          14,876          4,514           4,514
wire length                 105,774 um      106,845 um      263,954 um      263,954 um
static IR drop              0.49%           0.49%           1.13%           1.13%
power, MR workload (TT)     8.39 mW         8.42 mW         99.09 mW        99.32 mW
cells added, removed        --              173, 70         --              0, 0
cells resized, moved        --              0, 0            --              0, --
nets rerouted               --              410             --              --
mutants caught              28 of 30        28 of 30       29 of 30        29 of 30
bench, sign-off's build     23.2 s          30.1 s         27.9 s          33.8 s
DRC, LVS                    pass            pass            pass            pass
==========================  ==============  ==============  ==============  ==============

Release 1.0's figures equal those of run ``release-1.0-2``: the clean
rebuild gave the same lane DEF byte for byte. The top's figures of release
1.1 differ only through the lane's views (setup +29.7 against +29.6 ps) and
the lanes' power. The top 1.1 moved-cell figure is not given, because the
top's frozen table starts from the release's netlist, which has no places;
``make check-eco-top`` found its DEF equal to release 1.0's.

Project checks
--------------

Both layouts passed every project check. On the ECO layout:

.. code-block:: text

   168 passed, 0 failed   check-scan (at most 285 flops a chain)
   139 passed, 0 failed   check-reset
   14 passed, 0 failed    check-switch (453.7 ps at SS, limit 450)
   12 passed, 0 failed    check-flat (MR setup +18.2 ps at SS, hold +8.2 ps at FF)
   100 passed, 0 failed   check-clocks (core 309.9 to 372.2 ps, 62.4 ps skew at SS)
   4 passed, 0 failed     check-cells (no SLVT)
   6 passed, 0 failed     check-first-stage (hwck 14.4, rck0 8.1, rck1 -10.2 ps at SS)
   27 passed, 0 failed    check-lane
   39 passed, 0 failed    check-top
   PASS  top layout of release 1.1 equals release 1.0's

hwck's first-stage skew keeps its 0.6 ps in hand, since the ECO leaves the
balancing chains and their wires as they were. The bad-input cases of the
first-stage, cell, top-layout and wire checks failed as they must.

Release runs and hand-off
-------------------------

Each ``signoff run --release`` went into a folder of its own, on the
databases above, with the record of the whole runs. They took 19 min
(lane 1.0), 29 min (top 1.0), 13 min (lane 1.1) and 12 min (top 1.1), the
first two beside the first ECO runs on a loaded machine.

``make handoff`` built the GDS, LEF, netlists, Liberty at SS, TT and FF,
SPEF and SDC of both levels of release 1.1 into ``build/handoff`` in 16 s,
and ``make handoff-1.0`` those of release 1.0 into ``build/handoff-1.0`` in
55 s, each with a manifest that names its release. The top's abstract and
netlist are the same in both. ``make check-pins`` gave 8 passed, and ``make
pin-tables`` left ``doc/pin_order.rst`` unchanged.

Not checked here: gate-level simulation beyond sign-off's own, and the
hand-off views in a chip-level run.

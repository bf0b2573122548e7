Release 1.0, second run
=======================

Run ``release-1.0-2`` is one ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 149af7e, with ``build/`` an empty cache folder,
then ``signoff run --release`` of both levels on the same databases, each
into a folder of its own, and ``make handoff``. The make took 36 min 15 s
for both levels from synthesis to GDS, the two whole runs and the project's
checks. The release runs took 443 s and 599 s, and ``make handoff`` 21 s.

It follows run ``release-1.0`` (commit b6a1832) with four changes, each
recorded on its own: the lane's scan clock gate (``scan-gate-eco-vt``), the
search for the first-stage balancing chains (``first-stage-skew``), the
fourth ECO round and the flavour swap (``scan-gate-eco-vt``), and the
falling-edge bench runs (``falling-edge-mutants``). A clean clone of commit
e0bee6f gave the same figures, without the check of the PHY views.

Verdicts
--------

.. code-block:: text

   make signoff (record)
   SIGNOFF PASS mrdb_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mrdb: 30 passed; not applicable: frozen, antenna, faults, record
   sign-off: 0 of 5 steps failed
   signoff run --release
   SIGNOFF PASS mrdb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mrdb: 31 passed; not applicable: frozen, antenna, faults

Figures
-------

==========================  ==============  ==============
figure                      lane            top
==========================  ==============  ==============
setup slack, SS             +42.5 ps        +29.6 ps
hold slack                  +8.2 ps         +13.7 ps
die                         4,284.1 um2     50,808 um2
cell area                   3,515.0 um2     1,663.2 um2
synthesized cells           14,862          4,514
wire length                 105,774 um      263,954 um
static IR drop              0.49%           1.13%
power, MR workload (TT)     8.39 mW         99.09 mW
mutants caught              28 of 30        29 of 30
line, branch coverage       100%, 100%      99.5%, 98.8%
DRC, LVS                    pass            pass
==========================  ==============  ==============

The top's power counts the eight lanes by their own sign-off and the SRAMs
by their views (92.19 mW of the 99.09 mW).

Project checks
--------------

.. code-block:: text

   168 passed, 0 failed   check-scan (at most 285 flops a chain)
   139 passed, 0 failed   check-reset
   14 passed, 0 failed    check-switch (453.7 ps at SS, limit 450)
   12 passed, 0 failed    check-flat (MR setup +18.0 ps at SS, hold +8.2 ps at FF)
   100 passed, 0 failed   check-clocks (core 309.9 to 372.2 ps, 62.3 ps skew at SS)
   4 passed, 0 failed     check-cells (no SLVT)
   6 passed, 0 failed     check-first-stage (hwck 14.4, rck0 8.1, rck1 -10.2 ps at SS)
   27 passed, 0 failed    check-lane
   39 passed, 0 failed    check-top
   8 passed, 0 failed     check-pins, on the hand-off abstract

The bad-input cases of the first-stage and cell checks failed as they must.

Hand-off
--------

``make handoff`` built the GDS, LEF, netlists, Liberty at SS, TT and FF,
SPEF and SDC of both levels into ``build/handoff``, with a manifest of their
hashes. ``make pin-tables`` wrote ``doc/pin_order.rst`` from the abstracts.
The top's GDS holds the eight lanes' layouts and eight empty SRAM cells,
since the kit has no SRAM layout.

Not checked here: gate-level simulation beyond sign-off's own, and the
hand-off views in a chip-level run.

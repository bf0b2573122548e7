PRBS checker timing at known core edges
=======================================

*MRDB core interface*, section PRBS, gives the checker's timing in core edges
at the lane's ports: a PRBS_CTRL write that takes effect on edge E switches a
checker on from the word it takes after E, an error counts two edges after
its word is taken, and a read sampled at edge c returns the counter after
edge c + 1. Review item P-3 had no test for this, because the bench sees only
APB, and the interface said no more than "about six APB cycles plus a few
core cycles" about when an access reaches the lane. The RTL was not changed.

Cause and fix
-------------

The path from APB to the lane is fixed in the RTL. The bridge raises its
request on an ``apb_clk`` edge, two synchronizer flops take it into the core
clock, the register file decodes it on the next edge and raises ``cfg_sel``
on the one after, and the lane samples it there. We put this into the
interface's APB section: with c the first core edge after the ``apb_clk``
edge that raises the request (one later where that edge falls within the
synchronizer's setup time, which is 0 in simulation), the lane samples
``cfg_sel`` at edge c + 4. The request is raised on the first ``apb_clk``
edge that samples ``apb_psel`` high, but no earlier than the fourth edge after
the one that completed the previous access, because the acknowledge has to
fall back through its own synchronizer first.

The bench now follows the bridge's request from the APB pins and the core
clock alone, and the run ``prbs`` begins each of its two rounds with lane 1:

- Both checkers are switched on in one write, on an idle bridge.
- One line holds a level from before switch-on and runs the sequence from
  just after it, so its first read shows the first counting edge. In 1N mode
  this is the host line held at 0, the interface's example.
- The other line runs the sequence first and holds a level from then on.
  It is read on an idle bridge, cleared, read again right behind the clear,
  and the checkers are switched off while it still counts.
- The lane's host deskew is not zero (u = 3, d = 2 in 1N mode and u = 6,
  d = 1 in MR mode), so the host line is framed before it is judged.

The bench books both lines UI by UI and judges every UI with its own checker
at the interface's edges, so each count read is checked exactly. A uniform
error in E cancels out wherever a line counts at both ends of the window, so
each line changes between counting and quiet at a known place inside it.
Release 1.0's checker judges e[n] alone. ``eco/tb.patch`` sets the zero-run
rule for release 1.1 on, so the held-at-0 line counts there and reads 0 in
release 1.0. The patch's other hunks are unchanged and apply with an offset.

A wrong E fails
---------------

With the bench's sampling edge moved to c + 5, release 1.0's run gave 7
errors. The first lines:

.. code-block:: text

   ERROR 817.300 ns: lane 1 DRAM_ERR_2 sampled at edge 627 reads 106, expected 107 (checkers on at edge 485)
   ERROR 1217.300 ns: register 560 reads 0000012f, expected 00000130 under mask ffffffff
   ERROR 6857.300 ns: lane 1 DRAM_ERR_3 sampled at edge 5549 reads 171, expected 170 (checkers on at edge 5463)
   ERROR 6957.300 ns: lane 1 HOST_ERR_2 sampled at edge 5659 reads 148, expected 149 (checkers on at edge 5463)
   BENCH FAIL

With c + 3 it failed the same 7 checks, each one the other way. Release 1.1's
bench with c + 5 also gave 7 errors, the first on the held-at-0 host line.
These two ran before the bench took the core edge from its edge count,
which gives the same edges:

.. code-block:: text

   ERROR 717.300 ns: lane 1 HOST_ERR_7 sampled at edge 547 reads 36, expected 35 (checkers on at edge 485)

The clear and the read right behind it pass with a wrong E, since both move
by the same edge. Release 1.0's held-at-0 line reads 0 either way.

Passing runs
------------

A copy of the bench with probes inside the design (not committed) printed the
edge at which lane 1 samples ``cfg_sel`` next to the bench's own figure for
every timed access. They agreed in all 12 timed accesses of each run, at
0.909 and 0.833 ns, with ``apb_clk`` starting at 0, 0.5, 0.942, 2.192, 3.7,
5.0, 7.777 and 9.999 ns, 1 ps either side of a coincidence, and at eight
offsets per period chosen so that one MR request rises exactly on a core
edge. Offsets 0.942 and 2.192 ns put every 1N request on a core edge. The simulator
gave the same at 0.942, 2.055 and 1.3 ns (0.909 ns), with the bench's first
way of finding the core edge (below).

Instruction counts (callgrind) are repeatable where CPU times on this
machine were not, so the cost is given in them. The bench first waited on the
PLL clocks to find the core edge after a request, which added about 2% to
every run, so it now takes that edge from its edge count and the PLL rise
times. The request watcher runs only during the timed accesses.

==========================================  ==============  ==============
0.909 ns                                    before          after
==========================================  ==============  ==============
release 1.0 ``prbs``: APB accesses, edges   108, 8,020      126, 9,464
release 1.0 ``prbs``: checks                162,230         196,892
release 1.0 ``prbs``: instructions          8.71 G          10.34 G
release 1.0 ``one_channel``: instructions   1.168 G         1.180 G
release 1.1 ``prbs``: APB accesses, edges   214, 16,375     232, 17,819
release 1.1 ``prbs``, sign-off build        25.28 G         27.73 G
==========================================  ==============  ==============

The rest passed as follows:

- ``make bench-verilator``: all twelve runs pass at 0.909 ns, and ``prbs``
  passes at 0.833 ns. Release 1.1's ``prbs`` passes at both periods.
- ``make bench BENCH_RUNS=prbs`` in the simulator passes.
- ``signoff run --only design,bench`` passes on all four configurations
  that run this bench at 0.909 ns (``rtl_simulation_s`` in brackets):
  ``mrdb`` 42 of 42 (26.0), ``mrdb_lane`` 19 of 19 (26.4), ``mrdb_eco`` 42
  of 42 (34.2) and ``mrdb_lane_eco`` 19 of 19 (28.6). These seconds follow
  the machine's load. The previous commit's bench gave 32.3 for ``mrdb`` and
  27.8 to 36.1 for ``mrdb_lane_eco`` within the same hour, and an earlier
  version of this change gave 42.6 for ``mrdb_lane_eco``, over the 40 s aim.

Not run
-------

Coverage, mutants and gate-level runs were not run, and neither were the
9600 configurations. The Verilator phase checks ran on a build that differs
from the committed bench only in a comment. Top register writes are not
timed by the bench, so the interface gives the edge of lane accesses only.
The four-edge rule is checked only with the core clock running and without a
reset.

S-1 in the design, and flat timing
==================================

The crossing-edge design for review case S-1 (EDGE_1N, EDGE_MR, PHASE and the
re-centring request) went into the RTL of both levels, and both levels were
built again from synthesis. The lane grew by about 76 cells. The directed
runs ``retrain_miss`` and ``recentre`` pass in the simulator and in
Verilator, and the twelve sign-off runs of the testbench pass in the
simulator. ``retrain_miss`` keeps its stimulus and checks and now follows
the live-switch steps of the specification. Sign-off takes at most twelve
runs, and the lane's design check failed with fourteen, so both stay
directed runs, and CI runs them in the simulator.

The first whole run of the new lane failed its recovery check from
``core_rst_n`` to the falling first stages (half a cycle, -171 ps at SS in
1N mode). The stage's reset is now tied off, since it samples the strobe
side's pointer, which is held at 0 during reset, on every falling edge.

Flat timing
-----------

Flat timing had not been run on the 151-row floorplan. On the layout of run
``signoff-151`` it failed in three ways, each with its own cause.

- MR setup on the PC read data into the far lanes (PC0 lanes 4 to 7 and PC1
  lanes 0 to 3). The SDC's mean arrival of a strobe falls back to the port at
  the top, because the top sees no register behind a lane's strobe pin, so
  the top timed those inputs from an edge about 170 ps early, and its repair
  left a chain of BUFx2 cells (380 ps) across the band. The top flow now
  counts them from the strobe at the lane pin plus the lane's insertion
  (100 ps), and the band crossing came down to about 250 ps.
- Shift hold across every capture FIFO, because the lanes' strobe muxes took
  ``scan_clk`` from the port and ran 350 ps ahead of the core tree. The top's
  RTL now gives each lane's ``scan_clk`` pin the core clock, which carries
  ``scan_clk`` in scan mode. The tree builder then put those pins 200 ps late,
  as sinks without insertion, so they are taken off the tree and joined to
  their lane's ``core_clk`` leaf net once it stands.
- Hold on lane 0's first chain flops in shift mode at FF, 2.7 to 5.8 ps
  short, because lane 0's flops arrive up to 50 ps after the top's mean. The
  lane keeps 16 ps of hold margin and holds ``scan_in`` against 40 ps early.

The last round of the top's ECO had rerouted one net of ``pc0_wdata[56]``
with a detour (3.3 fF in the flow's extraction, 23.3 fF in sign-off's), and
sign-off's slack missed by 26.7 ps. A third ECO round on sign-off's
extraction of the second mended it with 63 changed cells.

========================  ================  ===============  ===============
flat timing (ps)          ``signoff-151``   first rebuild    this run
========================  ================  ===============  ===============
MR setup, SS              -125.1            -42.9            +12.7
MR hold, FF               +8.9              +7.8             +8.2
shift hold, SS            -350.3            -48.3            +36.0
shift hold, FF            -213.7            -44.2            +8.2
1N setup, SS              +100.9            +183.1           +238.7
========================  ================  ===============  ===============

Every mode passes at SS and FF (12 of 12).

Clock check
-----------

Once the lanes' ``scan_clk`` pins sat on the core tree, the clock check read
824 ps of core skew, because ``all_registers -clock`` listed every capture
FIFO flop under the core clock through the strobe muxes that case analysis
closes, and read the falling stages' rise, which comes half a period after
the edge. The check now keeps the registers whose clock set holds the clock
and takes the earlier of rise and fall at each pin. Core insertion is 307.0
to 369.8 ps at SS with 62.8 ps of skew (limits 600 and 100), and every strobe
passes.

Project checks on the final layout
----------------------------------

.. code-block:: text

   12 passed, 0 failed    check-flat
   100 passed, 0 failed   check-clocks
   14 passed, 0 failed    check-switch (454.0 and 453.8 ps at SS, limit 450)
   168 passed, 0 failed   check-scan
   139 passed, 0 failed   check-reset
   4 passed, 0 failed     check-cells (no SLVT)
   5 passed, 1 failed     check-first-stage (hwck 22.3 ps at SS, limit 15)

Sign-off's slack, clocks and electrical groups pass at both levels on this
layout (lane setup +48.3 ps and hold +8.2 ps, top +20.1 ps and +13.7 ps),
read with ``--only`` runs. The whole runs are those of the release run.

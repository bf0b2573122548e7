Lane scan clock gate and the last top misses
============================================

Release 1.0 left the lane's power and IR checks open, because the top
drives each lane's ``scan_clk`` pin from the core tree and the lane's MR
workload then ran that pin at 0.909 ns, while the locked limits sign off
every clock that the MR constraints do not name at 10 ns. We put an AND2
cell per lane at the top, opened by ``scan_mode``, between the lane's core
leaf net and its ``scan_clk`` pin. In MR and 1N mode the pin now stays low.
The tree step hangs the gate on the leaf net once the tree stands, as it did
with the pin before.

The gate delays the lane's strobe side in shift mode. On the routed top the
pin arrived after ``core_clk`` by the following amounts.

======  ===================  ===================
corner  late against late    early against early
======  ===================  ===================
SS      33.4 to 37.9 ps      29.5 to 33.6 ps
FF      16.3 to 18.3 ps      14.4 to 16.2 ps
======  ===================  ===================

The lane's shift constraints first put a source latency of 0 to 30 ps on the
``scan_clk`` port. Sign-off's SDC check refused it
(``fail read/shift: scan_clk: set a source latency on the clock, not on a
pin or port``), and 30 ps was short of SS. The port now carries a clock of
its own, ``scan_clk_gated`` at 10 ns, with a source latency of 0 to 40 ps.
Chains pass between the core and strobe groups through lockup latches, so
the lane's shift hold did not move (+7.8 ps at FF before and after).

Whole runs
----------

The first whole run with the gate (commit a862045, in the working
checkout) gave the lane power and IR passing, with only the now-idle
pending rows and the SDC check failing:

.. code-block:: text

   FAIL  power   fail pending/*: nothing fails under the pending row mrdb_lane:power: remove the row
   FAIL  ir      fail pending/*: nothing fails under the pending row mrdb_lane:ir: remove the row
   PASS  total   8.397 mW on the run test=workload, mode mr, corner TT
   PASS  drop/VDD  0.50171 % (at most 1), 3.51 mV at clkbuf_leaf_7_core_clk

The top's power now adds the lanes' reports (99.16 mW against 31.9 mW in
run ``release-1.0``, where the lane had no power figure). The top missed
output setup by 3.1 ps (``u_lane5/pc0_wdata[2]`` to ``pc0_wdata[42]``), and
flat timing read the same path at -27.0 ps. The net after
``load_slew11813`` (BUFx2) ran 139.7 um for 13 um between its cells along
the south edge, so it read 22 fF and a 149 ps slew in sign-off's
extraction. The third ECO round had rerouted it.

A fourth ECO round on sign-off's extraction of the third was added. With
the first-stage skew fix in the lane as well (commit 5e484f3), the whole
runs after commit 93d8ffc gave SIGNOFF PASS at both levels (lane 26
checks, top 29), and every project check passed but flat MR setup at SS,
now -1.0 ps on ``pc1_wdata[5]`` from lane 0. The rounds read, in sign-off's
extraction of the round before, -15.9, -1.2 and -46.4 ps, so each reroute
still moves some other net.

A last stage therefore changes no wire. On sign-off's extraction of the
fourth round, every cell on a path within 30 ps of missing setup goes from
RVT to LVT, whose layout and pins are the same, as long as its output keeps
20 ps of hold in every mode and corner. The 30 ps covers flat timing, which
reads lane outputs up to 25 ps slower than the lane's view.

===========================  ==========  ==========
figure                       before      after
===========================  ==========  ==========
cells swapped to LVT         --          43
top setup, MR SS (view)      +0.4 ps     +9.9 ps
top hold, worst (FF)         +12.5 ps    +12.5 ps
flat setup, MR SS            -1.0 ps     +18.0 ps
flat hold, worst (FF)        +8.2 ps     +8.2 ps
===========================  ==========  ==========

The after figures come from the stage run on that layout by hand, with
sign-off's extraction read again (the wires are unchanged), and flat timing
in all six modes and corners. The whole runs were then repeated from a
clean checkout (run ``release-1.0-2``).

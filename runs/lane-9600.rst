Lane at speed grade 9600
========================

Release 2.0's lane (``mrdb_lane_9600``) is release 1.1's patched RTL, built by
the lane's scripts with the grade as a setting and the grade's lane
constraints. It took three passes through the route stage before its first
whole sign-off run.

The first pass took the SRAM data from 100 ps at the earliest in MR mode, kept
release 1.1's shift constraints and gave the broadcast inputs 365 ps. At the
route stage setup was +11.8 ps and hold -28.1 ps. In shift mode the SRAM
inputs still took their data from 0 ps, so ``rd_slice_q`` missed hold by 18.1
ps at SS, and no hold buffer fitted under the 700 ps MR budget. ``core_rst_n``
missed removal at rck1's reset synchronizer by 14.0 ps in shift mode at FF,
because MR setup left hold repair no room on the shared reset wire. The
grade's lane shift constraints now take the SRAM data from 100 ps as well
(``constraints/mrdb_lane_shift_9600.sdc``), and the broadcast budget is 300 ps
(*Port budgets and constraints*, section Speed grade 9600). The second pass
gave setup +7.5 ps and hold +8.7 ps.

On the second pass every FIFO met the first-stage skew limit of 15 ps, rck0 by
0.5 ps and rck1 by 1.0 ps. The Gray bits carry two or three hold buffers for
shift mode (BUFx4 and BUFx2, RVT), whose falls lag their rises by 3 to 6 ps
each and 12 ps in all, so each Gray bit's arrivals span 12 ps between rise and
fall, and no chain put bit 0 in the middle of them. Chains built of BUFx4 or
of inverter pairs gained nothing (still 14.0 ps), and 16 routed finalists
instead of six gave 12.7 ps. The third pass makes the Gray bits'
hold buffers the kit's hold cell ``HB1xp67_ASAP7_75t_R``, whose rise and fall
differ by under 1 ps (39.1 and 39.8 ps at SS in the kit's tables), and bit 0's
chain may use it too. Release 1.0's lane rebuilds byte for byte with the
changed script.

.. code-block:: text

   u_fifo_rck0: 9 hold buffers of the Gray bits made HB1xp67_ASAP7_75t_R
   u_fifo_rck0: first-stage skew -47.6 ps, -7.1 ps with INVx1_R and 2 buffers of HB1xp67_R (last BUFx3_R) (SS late 6.5, early -7.1, FF late 3.6, early -2.8; 546 chains, 12 Gray options, 16 routed)
   PASS  first-stage-skew-u_fifo_hwck-SS: skew -9.6 ps (bit 0 fall against Gray bit 2 rise, early), limit 15 ps

=====  ==========  ==========  ==========  ===========  ===========
FIFO   pass 2, SS  pass 3, SS  pass 3, FF  in hand, SS  in hand, FF
=====  ==========  ==========  ==========  ===========  ===========
hwck   -8.9        -9.6        +8.3        5.4          6.7
rck0   +14.5       +8.1        +4.2        6.9          10.8
rck1   -14.0       -4.7        +4.3        10.3         10.7
=====  ==========  ==========  ==========  ===========  ===========

Skew in ps from check-first-stage on the flow's extraction, bit 0 less the
Gray bit, worst pair, and what the limit of 15 ps leaves. At TT pass 3 gives
6.7, 5.4 and 3.3 ps. The flow's own estimate on pass 2 was 8.9, 14.0 and 13.0
ps at SS.

The third pass ended with no routing violation and no overflow:

.. code-block:: text

   place: setup WNS 33.4 ps, TNS 0.0 ps, hold WNS 10.1 ps
   cts: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 8.6 ps
   route: setup WNS 7.6 ps, TNS 0.0 ps, hold WNS 10.1 ps
   final: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 9.0 ps

Sign-off
--------

The first whole sign-off run of ``mrdb_lane_9600``, on pass 3, passed every
layout and timing check, with setup +13.3 ps at SS and hold +8.2 ps (release
1.1's lane: +40.2 and +8.2 ps at 909 ps). Its cell area is 3,337.9 um2
(3,523.8), and its power at the MR workload (TT) 7.86 mW (8.42 mW). Bench,
coverage, mutants and gatesim failed only through the locked bench's two runs
(run ``bench-9600``), and record because ``runs/signoff.csv`` has no row for
the lane yet.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 78 s
   SIGNOFF FAIL mrdb_lane_9600 (not signed off): 24 passed; failed: coverage, mutants, gatesim, record; open: bench; not applicable: macros, antenna, levels, goals, faults

Not yet checked: first-stage skew on sign-off's extraction, which the release
run of the grade gives, and why the lane's power fell at the faster clock.
LVT synchronizers
-----------------

Run ``tau-synchronizer`` measured the synchronizer flop's resolution time
constant at SS. With the RVT flop a Gray synchronizer of a parked strobe has
an MTBF of about 3.5 hours at 1.2 GHz, so the fourth pass makes the 33
synchronizer flops of the lane, every ``DFFASRHQNx1_ASAP7_75t_R``, the LVT
cell of the same layout and pins. The lane's clock-tree stage swaps them at
the grade's setting (``flow/mrdb_lane/cts.tcl``), before the trees are built,
so the first-stage chains are searched again with the faster flops. The
Gray bits keep their HB1xp67 hold cells.

.. code-block:: text

   cts: 33 synchronizer flops made LVT
   u_fifo_hwck: first-stage skew -17.1 ps, 7.2 ps with INVx3_L and 1 buffers (last BUFx3_R) (SS late 6.6, early -6.9, FF late 7.2, early 3.2; 546 chains, 12 Gray options, 16 routed)
   cts: setup WNS 6.7 ps, TNS 0.0 ps, hold WNS 7.0 ps
   route: setup WNS 7.8 ps, TNS 0.0 ps, hold WNS 10.0 ps
   final: setup WNS 8.6 ps, TNS 0.0 ps, hold WNS 9.0 ps

=====  ==========  ==========  ==========  ===========  ===========
FIFO   pass 3, SS  pass 4, SS  pass 4, FF  in hand, SS  in hand, FF
=====  ==========  ==========  ==========  ===========  ===========
hwck   -9.6        -7.4        +7.2        7.6          7.8
rck0   +8.1        +7.0        +3.1        8.0          11.9
rck1   -4.7        -5.5        +4.3        9.5          10.7
=====  ==========  ==========  ==========  ===========  ===========

Skew in ps on the flow's extraction, as in the table above. The flow's
timing after the swap is setup +8.6 ps and hold +9.0 ps, against +6.4 and
+9.0 ps on pass 3, and the route ended with no violation.

Pass 4 is the lane of release 2.0. Its whole runs with ``--record`` at
commit 3d2dfb7 gave ``mrdb_lane_9600`` OPEN (setup +7.2 ps, hold +8.3 ps at
0.833 ns, 7.82 mW; open only through the locked bench's two runs) and
``mrdb_lane_release2`` SIGNOFF PASS (27 checks, setup +31.8 ps at 0.909 ns).
On sign-off's extraction, in the flat top, check-first-stage gives at most
7.2 ps at SS and 7.3 ps at FF (hwck), 7.7 ps in hand against 15 ps (run
record *Top at speed grade 9600*). The release run of the grade is
``release-2.0``.

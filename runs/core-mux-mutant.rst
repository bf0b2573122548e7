Core mux mutant at every APB phase
==================================

Sign-off's mutant check of the release 1.1 top at 0.909 ns let one mutant
of the core mux survive:

.. code-block:: text

   26: rtl/cell_clock_buffer.sv:7: u_core_mux.u_gate_1n.clk inverted at pin A of u_core_mux.u_sync_clock_1n.u_buf

This is survivor 24 of the record *Core mux duty cycle*, which
``clock_switch`` caught at the time. The bench has since drawn the phase of
``apb_clk`` from the seed, and at sign-off's seed (1,041 ps) the run passes
on the mutant. No RTL changed.

Cause
-----

With the 1N synchronizer on the falling edge, the 1N gate opens one period
early only where the MR enable falls in the 1N high phase. Elsewhere the
pause at the switch is as long as in the design, and the bench cannot tell
the two apart.

``apb_clk`` runs at 10 ns, which is exactly eight 1N periods, so every APB
edge of a run meets ``core_clk_1n`` at the same phase. The MR edge that takes
the CLK_CTRL request follows the APB edge by up to one MR period, and that
offset drifts by only 1 ps per APB cycle at 0.909 ns. A run thus switches to
1N at nearly one 1N phase, fixed by ``apb_phase_ps`` and moved a little by
the random traffic before the write. The release bench with an explicit
``+apb_phase_ps=1041``, which leaves the random stream as it was before the
phase was drawn, fails with "core clock paused 2.123 ns at the switch, less
than two new periods (1.250 ns)". Over the phases 1, 1300, 2500, 5000 and
7777 ps it fails at 1300, 5000 and 7777 and passes at 1 and 2500.

Change
------

Before a switch to 1N, ``clock_switch`` now lengthens one low phase of
``apb_clk``. The stretch puts the APB rising edges a quarter MR period ahead
of one of the next sixteen MR edges, so the request is taken by that edge.
Of those sixteen the bench picks the edge whose 1N phase lies farthest from
the phases used by the run so far. After the existing located switch to 1N
the run makes three more round trips (located switch to MR with strobes at
once, then located switch to 1N with strobes after 100 ns), each with its own
placement and the same pause check. The bench checks that the stretched APB
edge lands where it was computed.

The first write takes the nearest MR edge, and each later one fills the
widest gap. In a model of this choice over 20,000 random start phases, four
writes left gaps of at most 397 ps at 0.909 ns. The 1N high phase is 625 ps, so one
of the four requests always meets it with about 110 ps to spare, wherever the
fixed latency from request to enable puts the enable. At 0.833 ns three MR
periods are almost exactly two 1N periods, so the MR edges near any moment
take only three 1N phases, and the model's gaps reach 621 ps.

A run at sign-off's seed now places its writes at these 1N phases:

==========  ==============  ===================  ==========================
period, ns  APB phase, ps   1N phases, ps        pauses at the switch, ns
==========  ==============  ===================  ==========================
0.909       1,041           616, 1206, 910, 273  3.373, 2.783, 3.079, 3.716
0.909       5,000           160, 754, 464, 1076  2.579, 3.235, 3.525, 2.913
0.833       1               96, 585, 336, 897    3.281, 2.792, 3.041, 3.730
==========  ==============  ===================  ==========================

Once the first stretch is in place the later placements do not depend on
``apb_phase_ps``, so runs at 1,041 and 1,300 ps are the same from the first
switch to 1N on.

Note that in Verilator ``longint'($realtime * 1000.0)`` gives whole
nanoseconds (an edge at 0.456 ns reads as 0 ps), so the bench copies
``$realtime`` into a ``realtime`` variable first. The edge check failed on
the first version, which lacked the copy.

Results
-------

``make bench-sweep`` with ``clock_switch`` alone at 0.833 and 0.909 ns and
APB phases 1, 2500, 5000 and 7777 ps passed all 16 runs, in both variants of
the bench (release 1.0's, and release 1.1's with ``eco/tb.patch``, which
applies as before and was not changed).

``clock_switch`` at sign-off's seed takes 12.6 to 12.9 s in Verilator (make's build), against 9.9 s
before, and 8 us of simulated time against 6 us.

Sign-off's bench on the release 1.1 top passes 42 of 42 items. Its twelve
runs took 37.3 s of CPU time together (``clock_switch`` 6.2 s), against
34.5 s (5.7 s) in the release run. The machine was loaded by other runs, so
the wall times (51.8 s together) say little.


Not run or not judged
---------------------

- Sign-off's mutant check of ``mrdb_eco`` on the new bench (commit 9b9e6a8)
  shows mutant 26 caught by ``clock_switch``:

  .. code-block:: text

     ERROR 4929.692 ns: core clock paused 2.456 ns at the switch, less than two new periods (1.250 ns)
     BENCH FAIL

  The check had not ended when this record was last written, so its score
  is not given here. No whole sign-off run of the other configurations has
  used this bench.
- The catch at 0.833 ns is not shown. Sign-off judges mutants at 0.909 ns
  only, and at 0.833 ns the four writes can leave a gap close to the 1N high
  phase.
- The same mutant on the MR synchronizer stays uncaught by this run, as the
  record *Core mux duty cycle* says. The change places only the writes to 1N.
- ``clock_switch`` was not run in the simulator.

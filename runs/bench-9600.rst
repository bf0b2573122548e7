Locked testbench at 833 ps
==========================

The 9600 grade must pass release 1.1's testbench unchanged, so it runs the
locked bench (release 1.0's with the ECO's patch, whose lines are cited
below) on release 1.1's RTL with the MR clock at 0.833 ns. ``latency_mr`` and
``lane_skew`` fail, in the top's bench check of the grade in CI and at the
same edges in Verilator and in the simulator, and the other ten runs pass.
Both failures come from the bench's own APB timing, not from the design, and
no RTL change follows.

.. code-block:: text

   lane_skew
   ERROR 1959.217 ns: edge 1628 pc0_wdata lane 0 = 0a, expected 0f (UIs in 0f)
   latency_mr
   ERROR 2288.252 ns: edge 2151 host_rdata lane 0 = 7c, expected 6c in bits ff
   ERROR 2577.300 ns: bench: the DISCARDS write ended at edge 2006, too close to the first command carried out at 1999
   re-centring: DISCARDS 39, commands refused from edge 1913 to 1998, clear written between edges 1921 and 2006

Cause
-----

The bench counts core edges on the rising edge but fires its tick on the
falling edge, and a task that waits for an APB access resumes when the access
is served, on the 10 ns grid of ``apb_clk``. When that moment falls in the
core clock's high phase, ``issue(cycle + 4)`` already sees the new count, and
the first wait is one edge short.

In ``lane_skew`` the writes after the switch alternate channels two edges
apart (bench lines 1700 to 1706). The first pair lands at edges 1606 and
1607, one edge apart, where the Spacing rule of *MRDB core interface* makes
the write data of both bursts undefined. ``pc0_wdata`` then differs from the
bench's prediction on every lane at edges 1628 and 1629 (16 errors). In
``latency_mr`` the held-read groups keep reads of one channel four edges
apart, as MR mode needs (lines 1651 to 1668). One group lands a cycle early,
PC1's reads come 3 edges apart, and UIs 12 to 15 of one PC1 burst are
undefined, seen in bits 7:4 of ``host_rdata`` at edge 2151.

The run's DISCARDS guard fails as well. The bench writes DISCARDS 12 edges
into the command stream of a re-centring (lines 1534 to 1539) and wants the
write to end at least two edges before the first command carried out (line
1562). That takes about 107 ns plus 14 edges, and the design's re-centring
takes a fixed 132 core edges, so the guard holds only at a period above about
0.90 ns. The design counts correctly. The re-centring takes 132 edges at both
periods, and DISCARDS reads 39 at 0.833 ns (47 at 0.909 ns), inside the
bench's own bound of 0 to 78.

We ran both runs in Verilator at eleven periods (one seed, bench built
outside the repository). The last three columns belong to ``latency_mr``, and
its guard passes when the DISCARDS write beats it by one edge or more.

==========  =========  ======================  =============  ==========
period, ns  lane_skew  held reads              guard (edges)  verdict
==========  =========  ======================  =============  ==========
0.909       pass       pass                    +3             pass
0.900       fail       pass                    +2             pass
0.890       fail       fail                    0              fail
0.880       pass       fail                    -1             fail
0.870       fail       fail                    -3             fail
0.860       fail       pass                    -5             fail
0.850       pass       pass                    -7             fail
0.845       fail       pass                    -7             fail
0.840       pass       pass                    -8             fail
0.835       pass       pass                    -9             fail
0.833       fail       fail                    -9             fail
==========  =========  ======================  =============  ==========

The spacing race is not special to 0.833 ns. It follows where the APB grid
falls in the core cycle, so ``lane_skew`` fails at 0.900 ns and passes at
0.835 ns.

Open
----

The locked bench stays as it is. Both runs stand in ``tb/pending`` at both
levels of the grade, with their gate-level runs and with coverage and
mutants, which need every run to pass. The release2 configurations judge the
same RTL at 0.909 ns, where both pass. At 0.833 ns the held reads of MR mode
and a DISCARDS clear inside a re-centring have no passing run.

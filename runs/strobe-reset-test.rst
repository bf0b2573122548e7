Strobe reset test
=================

Lane survivor 5 of release 1.1's mutant check (run record *Testbench runs for
release 1.1 on the frozen RTL*, section Mutant survivors) ties the select of the rck0
FIFO's reset bypass to 1, so the rck0 strobe domain leaves reset with the
lane's core reset instead of two rck0 edges after it. The run ``resets`` now
kills it in both benches. The RTL and the mutant draw are unchanged.

Cause
-----

The write pointer and its Gray copy clear synchronously while the strobe
domain is in reset. With the strobes running through a reset, which the
integration notes require, the mutant's pointer therefore starts two strobe
edges early and leads the correct one by two entries for good. Slip, near,
the half bit and the data all depend on pointer differences, so the lead
shows only in the first centring window after the release, which counts two
more entries. A copy of ``lane_capture_fifo`` beside the mutated one, with
strobes at the 1N rate through the reset, counted 11 against 13 entries at
every phase tried. Both miss 15, so both FIFOs centre at the end of the
second window, 33 edges after the lane's release, and ready comes on the
same edge. That is why no run saw it.

Stopping a strobe during the reset does not help either. The integration
notes forbid it, and the correct design then also keeps its old pointer
until the strobe runs again.

The window does move when a strobe still runs at the MR rate early in the
first window, which the interface allows after a reset (STATUS.ready
"follows once the strobes run at the 1N rate"). Probes in a copy of the
bench, outside the repository, gave these first-window counts for a strobe
that returns to the 1N rate t after the release of ``core_rst_n`` at
0.909 ns. The mutant's rck0 FIFO counts two more.

===========  ========  =============  ======================================
return       entries   mutant's rck0  centring (15 to 17 entries centre)
===========  ========  =============  ======================================
11 to 12 ns  12 to 14  14 to 16       second window, the mutant's rck0 in
                                      the first from 15
13 to 15 ns  13, 14    15, 16         second window, the mutant's rck0 in
                                      the first
19 to 21 ns  15, 16    17, 18         first window
22 to 24 ns  15, 16    17, 18         first window, one entry off on some
                                      phases
===========  ========  =============  ======================================

The test needs the early strobe in the second row and the late ones in the
third.

Test
----

``resets`` now applies two core resets with the strobes at the MR rate. After
each release hwck returns to the 1N rate late, and of rck0 and rck1 one
returns early and the other late, swapped in the second reset. Early is 15
MR periods (13.6 ns at 0.909 ns, 12.5 ns at 0.833 ns) and late 21.5 (19.5 ns
and 17.9 ns). A valid command on every edge from the release on makes
DISCARDS count the edges up to the one that sets ready. The interface now
says that a FIFO's centring depends on its own strobe and crossing edge
alone, so the swap must leave both counts equal. The second release comes a
whole number of common periods of the two PLL clocks after the first (909
edges of the 1N clock at 0.909 ns), so both resets see exactly the same
strobe edges, and the correct design passes whatever the counts are. A
count that reaches the end of the command stream fails the run, since the
two could then not be compared. Eight bursts of checked traffic follow each
reset.

In the correct design the early FIFO centres in the second window in both
resets, so both counts are 35. In the mutant the early rck0 FIFO and the
late ones centre in the first window, and the first count drops to 19:

.. code-block:: text

   reset with rck0 back early: DISCARDS 19, with rck1 back early: 35, of 57 commands
   ERROR 3277.300 ns: DISCARDS 19 with rck0 back at the 1N rate early and 35 with rck1 early: ready moved

The mutant was built from a copy of the RTL in which pin B2 of
``u_fifo_rck0.u_reset_sync.u_bypass.u_mux`` of the lane module is tied to 1,
so every lane carries it, as sign-off's mutant does.

=============================================  ==========  ==========
``resets``                                     RTL         mutant
=============================================  ==========  ==========
release 1.0 bench, Verilator, 0.909 ns         pass, 35    fail, 19
release 1.0 bench, Verilator, 0.833 ns         pass, 35    fail, 19
release 1.0 bench, simulator, 0.909 ns         pass, 35    fail, 19
patched bench, Verilator, 0.909 ns             pass, 35    fail, 19
patched bench, Verilator, 0.833 ns             pass, 35    fail, 19
patched bench, simulator, 0.909 ns             pass, 35    fail, 19
=============================================  ==========  ==========

Sign-off's own mutant check of the patched lane (``signoff run
signoff/mrdb_lane_eco.toml --only mutants``) now reports mutant 6, the
survivor, as caught by ``test=resets``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 521 s
   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Lane survivor 4 (PC0 write-line entry 61 written on the falling edge) is
the one survivor left.

``signoff run signoff/mrdb_lane_eco.toml --only design,bench`` and the same
for ``signoff/mrdb_lane.toml`` pass all twelve runs. In sign-off's build the
``resets`` run took 2.5 to 3.0 s of CPU against 1.5 s before, and
``rtl_simulation_s`` read 31.9 and 36.3 s for the patched bench and 28.4 s
for release 1.0's, on a machine with a load of 4 to 5. The unchanged bench
read 28.7 s in the same conditions, so the other runs' times moved by up to
a third with load alone. All twelve runs of both benches pass in Verilator at
0.909 ns. At 0.833 ns ``lane_skew`` fails in both and ``latency_mr`` in the
patched one, at the edges of run record *Locked testbench at 833 ps*, and the
other runs pass.

Not covered
-----------

A mutant in lane 0 alone is not caught. The other lanes' early FIFOs still
centre in the second window, so ready does not move. Sign-off mutates the
lane module, so every lane.

The probes also showed a weakness of the design. A strobe still at the MR
rate when the first window after a reset ends gives 16 entries, so its FIFO
centres on the MR rate, ready can be set, and the FIFO slips once the strobe
returns. A return 22 ns or more after the release at 0.909 ns can leave a
FIFO centred one entry off, with its near flag set. The interface promises
ready only once the strobes run at the 1N rate, and the plan lets the PHYs
keep either rate during a reset, so the two disagree with the design here.
The RTL was not changed, and no run covers this case.

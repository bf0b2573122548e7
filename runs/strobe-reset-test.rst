Strobe reset test
=================

Lane survivor 5 of release 1.1's mutant check (run record *Testbench runs for
release 1.1 on the frozen RTL*, section Mutant survivors) ties the select of the rck0
FIFO's reset bypass to 1, so the rck0 strobe domain leaves reset with the
lane's core reset instead of two rck0 edges after it. The run ``resets``
kills it in both benches, and now also kills a strobe domain that leaves
reset two strobe edges late, which the first version of the test let pass.
The RTL and the mutant draw are unchanged.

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
that returns to the 1N rate a number of MR periods after the release of
``core_rst_n``. Every lane counted the same, and a FIFO centres in the first
window on 15 to 17 entries. Measured in MR periods the count moves by at most
one entry between 0.833 and 0.909 ns, while in nanoseconds it moves by two.

==========  ========  ========  ========
return      0.833 ns  0.870 ns  0.909 ns
==========  ========  ========  ========
10 periods  12        12        12
15 periods  14        14        13
21 periods  16        15        15
22 periods  16        16        16
23 periods  17        17        16
==========  ========  ========  ========

Returns from about 25 periods on (22 ns and later) leave a FIFO centred on the MR
rate, which fails the traffic after the reset (see Not covered).

Test
----

The first version of the test returned the early strobe after 15 periods and
the late ones after 21.5. The early FIFO then missed the first window in both
resets, so ready came in the second window whatever the others did, and both
counts were 35. It caught a FIFO released early, which pulled its early count
into the window. A FIFO released two strobe edges late only lowers a count
that never mattered, so it passed with 35 and 35.

``resets`` now applies three core resets with the strobes at the MR rate. In
each, hwck returns to the 1N rate after 22 periods. In the first reset rck0
returns after 23 periods and rck1 after 21, and the second swaps the two. So
every FIFO counts 15 to 17 and centres in the first window, and both resets
must read the same DISCARDS. A FIFO released two strobe edges early counts
two more, 18 or 19 at 23 periods, and one released two edges late counts two
fewer, 13 or 14 at 21 periods. Either one misses the window in the first
reset and moves ready a window later. The third reset returns every strobe
after 10 periods, where every FIFO misses the window, and must read exactly
16 more than the first two, because the centring windows are 16 core cycles
long. This shows in every run that the first two resets did centre in the
first window, so the test can tell. A valid command on every edge from the
release on makes DISCARDS count the edges up to the one that sets ready. The
second release comes a whole number of common periods of the two PLL clocks
after the first (909 edges of the 1N clock at 0.909 ns), so the swapped
resets see exactly the same strobe edges. A count that reaches the end of the
command stream fails the run. Eight bursts of checked traffic follow each
reset.

In the correct design the swapped resets read 19 and the third 35:

.. code-block:: text

   reset with rck0 back later: DISCARDS 19, with rck1 back later: 19, all back early: 35, of 57 commands

Each mutant fails at every period. The early one fails the window check at
0.833 and 0.870 ns, where its rck0 FIFO also misses the window at 21 periods,
and the swap check at 0.909 ns. The late one fails the other way round:

.. code-block:: text

   early, 0.909 ns:
   reset with rck0 back later: DISCARDS 35, with rck1 back later: 19, all back early: 35, of 57 commands
   ERROR 3990.317 ns: DISCARDS 35 with rck0 back at the 1N rate later and 19 with rck1 later: ready moved

   late, 0.909 ns:
   reset with rck0 back later: DISCARDS 35, with rck1 back later: 35, all back early: 35, of 57 commands
   ERROR 3990.317 ns: DISCARDS 35 with the strobes back after 21 to 23 MR periods and 35 after 10: expected one window of 16 apart

The mutants were built from copies of the RTL outside the repository. In the
first, pin B2 of ``u_fifo_rck0.u_reset_sync.u_bypass.u_mux`` of the lane
module is tied to 1, as in sign-off's mutant. In the second, the reset
synchronizer of ``u_fifo_rck1`` has two more flops, so its strobe domain
leaves reset two strobe edges late. Both sit in the lane module, so every
lane carries them.

``resets`` in Verilator at apb_clk phase 2500 ps, with DISCARDS of the two
swapped resets and of the third:

===========================  ==============  ==============  ==============
``resets``                   RTL             early mutant    late mutant
===========================  ==============  ==============  ==============
release 1.0 bench, 0.833 ns  pass, 19/19/35  fail, 35/35/35  fail, 35/19/35
release 1.0 bench, 0.870 ns  pass, 19/19/35  fail, 35/35/35  fail, 35/19/35
release 1.0 bench, 0.909 ns  pass, 19/19/35  fail, 35/19/35  fail, 35/35/35
patched bench, 0.833 ns      pass, 19/19/35  fail, 35/35/35  fail, 35/19/35
patched bench, 0.870 ns      pass, 19/19/35  fail, 35/35/35  fail, 35/19/35
patched bench, 0.909 ns      pass, 19/19/35  fail, 35/19/35  fail, 35/35/35
===========================  ==============  ==============  ==============

With the first version of the test the RTL read 35/35 and the early mutant
19/35 at 0.833 and 0.909 ns. The late mutant was not built against that
version.

``make bench-sweep`` over the MR periods 0.833, 0.870 and 0.909 ns and the
apb_clk phases 1, 2500, 5000 and 7777 ps passed all 336 simulations (both
benches, all fourteen runs). Every ``resets`` run read 19, 19 and 35.

The extra reset adds about 0.7 s to ``resets`` (5.5 s against 4.8 s in
Verilator at 0.909 ns, on a loaded machine).

Read latency of latency_mr
--------------------------

In the patched bench, ``latency_mr`` re-centres with a DISCARDS clear inside,
for which the bench raises RL to 40 (``DRAIN_READ_LATENCY``). RL stayed at 40
afterwards, so the held reads ran at RL 40 instead of the run's 16. The
latency at the ports does not depend on RL, so the check still passed, but
the reads were not the ones meant. The run now writes LAT_MR back to its
own RL once the re-centring has drained, reads it back, and prints the RL
with the result.

Not covered
-----------

Sign-off was not run again with the changed bench, so its mutant score and
``rtl_simulation_s`` are not measured for it. A mutant in one lane alone
should now move ready too, because every FIFO centres in the first window of
the swapped resets, but no such mutant was run.

The probes also showed a weakness of the design. A strobe still at the MR
rate when the first window after a reset ends gives 16 entries, so its FIFO
centres on the MR rate, ready can be set, and the FIFO slips once the strobe
returns. A return 22 ns or more after the release at 0.909 ns can leave a
FIFO centred one entry off, with its near flag set. The interface promises
ready only once the strobes run at the 1N rate, and the plan lets the PHYs
keep either rate during a reset, so the two disagree with the design here.
The RTL was not changed, and no run covers this case.

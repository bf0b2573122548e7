Testbench sweep over the MR period
==================================

``make bench-sweep`` at commit d436d90 (the testbench of run
``release-2.1``) ran both benches, release 1.0's on its RTL and the patched
one on release 1.1's RTL, in Verilator. It covered the eleven MR periods of
the record *Locked testbench at 833 ps* (0.833 to 0.909 ns) and six
``apb_clk`` phases (first rising edge at 1, 1317, 2500, 5000, 7777 and
9999 ps), with every one of the twelve sign-off runs and the directed runs
``retrain_miss`` and ``recentre``. One seed was run (Verilator's default),
since the phase is the only part of the stimulus that the seed draws. That
is 1848 simulations, which took 87 min with four at a time beside the
release run.

Result
------

Every sign-off run passed at every period and phase, in both benches. The
directed run ``retrain_miss`` failed at 0.880 and 0.890 ns on five phases of
six, in both benches, and passed at the other nine periods:

.. code-block:: text

   bench    period  ... retrain_miss  recentre
   1.0      0.870   ...          all       all
   1.0      0.880   ...          1/6       all
   1.0      0.890   ...          1/6       all
   1.0      0.900   ...          all       all
   1.1      0.880   ...          1/6       all
   1.1      0.890   ...          1/6       all
   1828 passed, 20 failed
   FAIL 1.0 retrain_miss period 0.880 apb_phase_ps 1: ERROR 14623.841 ns: lane 5: 5 of 16 UIs wrong in the first MR read from PC0 at host_rdata (command at edge 14644, UI 0 at edge 14676): no single offset fits

The cause is the bench's model of the DRAM-side PHY, not the design. The
model numbers each strobe pulse by the core edge count at the pulse's
jittered rise. In ``retrain_miss`` lane 5's rck0 rises 5 ps after a core
edge at 0.880 ns and 5 ps before one at 0.890 ns, within its 10 ps of jitter,
so some pulses take a number one cycle off and drive another cycle's data.
At the other periods that strobe keeps 14 ps or more from the edge. The
design's FIFO centres correctly (PHASE 0202, LANE_STATUS 0707, the estimate
error 45 ps against the 165 ps bound). Numbering each pulse at its nominal
rise, as a PHY counts its own pulses, passes both periods at every phase
tried, but it touches every run and has not been swept, so it is not in the
bench. ``retrain_miss`` of release 2.0's bench passes at 0.880 ns with its
fixed ``apb_clk`` start of 1.3 ns, where its first read meets different
pulses. The failure stands in ``tb/pending`` as ``retrain-miss-0880``.
``retrain_miss`` is a directed run outside the twelve that sign-off takes,
and CI runs it at 0.909 ns only.

The record *Testbench sweep with the PHY model numbering fix* mends the
model and repeats the sweep, in which every run passes.

1N mode
-------

Every run clocks ``core_clk_1n`` at 1N's 1.25 ns, and ``latency_1n`` and
``reset_handshake`` stay in 1N mode throughout. Both passed at every period
and phase above. With the MR clock itself at 1.25 ns all but those two runs
fail in both benches, and in release 2.0's bench as well. MR mode at 800 MHz
is outside *MRDB core interface*, which gives MR mode at 0.909 and 0.833 ns:
with both PLL clocks at one rate the switch changes no strobe rate, so the
FIFOs centre on strobes still locked to the 1N clock, and the bench's PHY
model then drops a strobe cycle after they have centred. The sweep's
default periods therefore leave 1.25 ns out.

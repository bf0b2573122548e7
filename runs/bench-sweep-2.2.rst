Testbench sweep with the PHY model numbering fix
================================================

The sweep of the record *Testbench sweep over the MR period* left the
directed run ``retrain_miss`` failing at MR periods of 0.880 and 0.890 ns on
five ``apb_clk`` phases of six, in both benches. The cause was the bench's
model of the DRAM-side PHY. This record mends that model, widens the half-bit
tolerance of the check after a switch (review item TB-2), and repeats the
sweep at commit 86e8720.

Cause and fix
-------------

The model numbered each strobe pulse with the core edge count at the pulse's
jittered rise, and drove the data of the cycle after that number at the
pulse's fall. Lane 5's rck0 in ``retrain_miss`` rises 5 ps from a core edge
at 0.880 and 0.890 ns, inside its 10 ps of jitter, so a pulse whose jitter
carried it across the edge took the number of the neighbouring cycle. The
FIFO centred correctly (PHASE 0202, LANE_STATUS 0707), but it captured data
that the PHY had put in the wrong cycle.

A PHY counts its own pulses, so the model now takes the number at the
pulse's nominal rise and only the edge itself moves with jitter. A pulse
that rises early is numbered after it has risen, at its nominal time. A
strobe without jitter runs through exactly the same steps as before, so the
only runs whose stimulus changes are those with jitter (``clock_switch``,
``retrain_miss`` and ``recentre``).

Note that a pulse whose nominal rise falls exactly on a core edge, as lane 7
does in ``clock_switch``, still takes its number from the simulator's order
of events at that instant. That was already so for every strobe without
jitter at that phase, and both simulators pass.

Before the fix, release 1.0's bench at 0.880 ns and ``apb_phase_ps`` 1:

.. code-block:: text

   lane 5 PHASE 0202 LANE_STATUS 0707 in MR mode
   first MR read from PC0 at host_rdata, command at edge 14644: wrong UIs of lanes 0 to 7: 0 0 0 0 0 5 0 0
   ERROR 14623.841 ns: lane 5: 5 of 16 UIs wrong in the first MR read from PC0 at host_rdata (command at edge 14644, UI 0 at edge 14676): no single offset fits

After it, in both benches:

.. code-block:: text

   lane 5 PHASE 0202 LANE_STATUS 0707 in MR mode
   first MR read from PC0 at host_rdata, command at edge 14644: wrong UIs of lanes 0 to 7: 0 0 0 0 0 0 0 0
   checks 352767, APB accesses 155, core edges 14853, errors 0
   BENCH PASS

Half-bit tolerance
------------------

The half bit comes from the falling sampler, whose boundary can lie 29 ps of
offset plus the 13 ps inverter past the falling point. The check after a
switch exempted only E + 29 ps around either decision point for a FIFO with
its changed flag clear, so a correctly aligned FIFO between E + 29 and
E + 42 ps of the falling point could fail it in silicon. The bench now
exempts E + 42 ps at the falling point (``CHECK_HALF_FALLING_PS``) and keeps
E + 29 ps at the rising one (``CHECK_HALF_RISING_PS``), as the interface and
the reference model do, since the rising point's boundary carries no inverter.
The branch that made this run had first set 42 ps at both points, which would
have loosened the rising check; that was put right at its merge and the probe
below was run again on the split tolerance.

RTL has no offset at the falling point, so the case cannot arise on its own
in simulation. The new plusarg ``half_offset_ps`` places the estimate of lane
4's rck0 ``E + |x|`` from the falling point, on the side that the sign of x
gives. At 0.909 ns that strobe rises on the falling core edge without jitter,
its changed flag stays clear and its half bit reads 1 (PHASE 0007). With a
negative x the estimate lies in the first half, so the half bit disagrees
and only the tolerance can pass the FIFO. E is 123 ps. The tolerance of 29 ps
was run from a copy of the bench outside the repository.

=====================  ===============  ===============  ===============
``half_offset_ps``     estimate (ps)    E + 29 ps        E + 42 ps
=====================  ===============  ===============  ===============
-28.9                  302.6            pass             --
-35.0                  296.5            fail             pass
-41.9                  289.6            --               pass
-42.5                  289.0            --               fail
+42.5                  620.0            --               pass
=====================  ===============  ===============  ===============

The failing runs end with lines such as

.. code-block:: text

   lane 4 rck0: estimate 289.0 ps, E 123 ps plus 42.5 ps from the falling point, MR edge rising
   lane 4 PHASE 0007 LANE_STATUS 0007 in MR mode
   ERROR 13523.194 ns: lane 4 rck0 fails the check after the switch: PHASE 0007, LANE_STATUS 0007, estimate 289.0 ps, E 123 ps

so the check still rejects a FIFO half a picosecond beyond the new bound.

Sweep
-----

``make bench-sweep SWEEP_JOBS=5 SWEEP_PHASES="1 1317 2500 5000 7777 9999"``
ran release 1.0's bench on its RTL and the patched bench (``make
eco-sources``) on release 1.1's RTL in Verilator, over the eleven MR periods
and six ``apb_clk`` phases of the earlier record, with the twelve sign-off
runs and the directed runs ``retrain_miss`` and ``recentre``. That is 1848
simulations, which took 2,622 s (44 min) five at a time.

.. code-block:: text

   2 benches, 11 periods, 6 apb_clk phases (1, 1317, 2500, 5000, 7777, 9999 ps), 14 runs, 1848 simulations
   bench    period  workload ... clock_switch ... retrain_miss  recentre
   1.0      0.880        all ...          all ...          all       all
   1.0      0.890        all ...          all ...          all       all
   1.1      0.880        all ...          all ...          all       all
   1.1      0.890        all ...          all ...          all       all
   1848 passed, 0 failed

Every cell of the table reads "all".

=========================================  ==============  ==============
runs                                       before the fix  after the fix
=========================================  ==============  ==============
twelve sign-off runs, both benches         1584 pass       1584 pass
``recentre``, both benches                 132 pass        132 pass
``retrain_miss``, both benches             112 pass,       132 pass
                                           20 fail
=========================================  ==============  ==============

The before column is the earlier record's sweep, at commit d436d90.

The simulator
-------------

In the simulator, release 1.0's bench passed the twelve sign-off runs at
0.909 ns (``make bench``) and ``retrain_miss`` and ``recentre`` at 0.880 and
0.890 ns (``make bench-directed``), at its seed's ``apb_clk`` phase.
``retrain_miss`` and ``recentre`` then ran in the simulator over the same
eleven periods and six phases, in both benches, with ``+apb_phase_ps`` as
above and the patched bench compiled from ``make eco-sources``. All 264 runs
passed, in 6 min two at a time. That loop is a shell command around the
simulator and is not kept.

Not run
-------

The twelve sign-off runs in the simulator at any period but 0.909 ns, the
patched bench's sign-off runs in the simulator, gate-level runs, a sign-off
run with the changed bench, and the bench of release 2.2, which is applied on
top of the patched one. The half-bit probes ran at 0.909 ns in Verilator only.

Testbench scheduling by core edge
=================================

The top-level testbench now places every command by core edge, wherever the
APB grid falls, and checks its own commands against the Spacing rule of
*MRDB core interface*. ``lane_skew`` and ``latency_mr``, which failed at
0.833 ns in the record *Locked testbench at 833 ps*, pass in both variants of
the bench (release 1.0's, and releases 1.1 and 2.0's with ``eco/tb.patch``) at
every period and APB phase that we ran. No RTL changed.

Cause
-----

The bench counts ``cycle`` on the rising core edge and drives the next
command at the falling edge (``tick``). A task that waited for an APB access
resumed on the 10 ns grid of ``apb_clk``. If that fell in the core clock's
high phase, ``cycle`` was already one ahead of the command driven, so the
next ``wait_cycles(n)`` ended one edge early. In ``lane_skew`` the first
write pair after the switch then landed one edge apart, and in
``latency_mr`` two PC1 reads landed three edges apart. Both break the Spacing
rule, which leaves the data of both bursts undefined.

This is not special to 0.833 ns. The locked bench started ``apb_clk`` at
1.3 ns, and with that one phase it passed at 0.909 ns by chance. We gave the
locked bench the APB phase as a plusarg and ran the two runs at 16 phases.
At 0.909 ns ``lane_skew`` fails at 9 of them, and release 1.1's
``latency_mr`` at 10.

The DISCARDS clear in ``latency_mr``'s re-centring had a second problem,
which scheduling alone does not mend. The clear waits behind the CLK_CTRL
write, whose four-phase handshake keeps the bridge busy for about three more
APB cycles. A trace of the bus at 0.833 ns (core edge count on the right):

.. code-block:: text

   apb 2011300 psel 1 en 0 rdy 0 addr 004 cycle 1819
   apb 2086300 psel 1 en 1 rdy 0 addr 004 cycle 1909
   apb 2101300 psel 1 en 0 rdy 0 addr 018 cycle 1927
   apb 2156300 psel 1 en 1 rdy 1 addr 018 cycle 1993
   apb 2166300 psel 1 en 1 rdy 0 addr 018 cycle 2005
   command stream from edge 1913: first command carried out at edge 1999

The clear completes 80 ns after CLK_CTRL, wherever it is started, while an
idle core refuses commands for about 90 edges after CLK_CTRL, which is 75 ns
at 0.833 ns. Started at the stream's first edge in place of twelve edges
later, it completed on the same bus edge (2005). The guard (at least two
edges to spare) holds only from about 0.89 ns up.

Fix
---

- Every APB access ends on the next ``tick``, and so does every delay after
  which a task counts edges (the strobe wait of a switch, the end of a
  located switch, the switch inside a switch of ``holds``). Commands are then
  always counted from a falling edge.
- ``apb_clk`` rises first at 1 to 10,000 ps, drawn from the seed
  (``+verilator+seed`` in Verilator, ``--seed`` in the simulator). The run
  prints it, and ``+apb_phase_ps`` repeats it. Sign-off's seed 1 gives 1,041
  ps.
- ``issue()`` checks each command against every command issued since the
  last reset: writes at least two edges apart, commands of one channel and
  direction at least 16 / W edges apart, and their first PC port UIs at
  least 16 apart on every lane. A read one edge after another stays allowed,
  since the core holds it. Commands that the core must refuse are checked as
  well. No run breaks the rule on purpose, so no command is exempt.
- The re-centring of ``latency_mr`` raises RL to 40 and sends one read just
  before CLK_CTRL, on an idle bridge. The core must drain that read before it
  centres, which keeps commands refused about 40 edges longer at any period.
  The read is checked word for word, and the strobes lock again once it has
  left its FIFOs. The clear's bounds now take the edges at which its APB
  access started (psel) and completed, in place of the edges at which the
  bench called and resumed. Both bounds are one or more edges tighter.

The held reads of ``latency_mr`` stay four edges apart on one channel and one
edge apart across the pair, and ``lane_skew`` still alternates channels on
every other edge after the switch. No run was removed or shortened, and no
check, expected value or tolerance was loosened. ``eco/tb.patch`` was written
again on the new bench. Its PRBS checker cases are unchanged, and its
``apb_start_edge`` moved up to the re-centring, which uses it too.

The check on the locked bench
-----------------------------

With only the new check added, the locked bench fails at 0.833 ns on its
own commands before the port checks see the data (release 1.0's bench gives
the same ``lane_skew`` lines):

.. code-block:: text

   lane_skew
   ERROR 1938.392 ns: bench: writes at edges 1606 and 1607, one edge apart
   ERROR 1940.058 ns: bench: PC0 writes at edges 1606 and 1609, 3 edges apart
   ERROR 1940.058 ns: bench: PC0 writes at edges 1606 and 1609 overlap at the PC port on lane 0 (UI 0 at 6424 and 6436)
   ERROR 1959.217 ns: edge 1628 pc0_wdata lane 0 = 01, expected 07 (UIs in 0f)
   latency_mr (release 1.1)
   ERROR 2260.763 ns: bench: PC1 reads at edges 2119 and 2122, 3 edges apart
   ERROR 2260.763 ns: bench: PC1 reads at edges 2119 and 2122 overlap at the PC port on lane 0 (UI 0 at 8479 and 8491)
   ERROR 2288.252 ns: edge 2151 host_rdata lane 0 = 27, expected 67 in bits ff

The tightened clear bounds were seen failing on an RTL copy, made outside the
repository, in which a discard wins over the clear: "DISCARDS 124 after a
clear written between edges 2042 and 2120, with commands refused from 2028 to
2151; expected 31 to 109".

Results
-------

Both runs in Verilator at the periods of the earlier record, each at 16 APB
phases (313 to 9,811 ps, 1,300 among them). A cell gives the phases that
failed, and in brackets the verdict at 1,300 ps, the locked bench's own
phase. The new bench fails at none of them, in either variant.

==========  ==============  ==================  ==================  ==================
period, ns  ``lane_skew``   ``latency_mr``,     ``lane_skew`` and   ``latency_mr``
            before          release 1.1 before  after, both         after, both
==========  ==============  ==================  ==================  ==================
0.833       11 (fail)       16 (fail)           0                   0
0.835       6 (pass)        16 (fail)           0                   0
0.840       7 (pass)        16 (fail)           0                   0
0.845       10 (fail)       16 (fail)           0                   0
0.850       4 (pass)        16 (fail)           0                   0
0.860       10 (fail)       16 (fail)           0                   0
0.870       6 (fail)        16 (fail)           0                   0
0.880       9 (pass)        16 (fail)           0                   0
0.890       7 (fail)        15 (fail)           0                   0
0.900       8 (fail)        9 (pass)            0                   0
0.909       9 (pass)        10 (pass)           0                   0
==========  ==============  ==================  ==================  ==================

``lane_skew`` fails at the same phases in both variants before. Release 1.0's
``latency_mr`` has no held reads and passed before as well.

All twelve sign-off runs then pass in Verilator in both variants at 0.833,
0.860, 0.870, 0.890, 0.900 and 0.909 ns, each at eight APB phases (1,152
runs). In the simulator they pass in both variants at 0.833 and 0.909 ns with
seeds 1 to 3. The directed runs ``retrain_miss`` and ``recentre`` pass in
both simulators at 0.833 and 0.909 ns. At the re-centring of ``latency_mr``
the clear now ends 30 edges before the first command carried out at 0.833 ns
(46 at 0.909 ns).

Sign-off's bench group (``--only design,bench``) passes every run of
``mrdb``, ``mrdb_eco`` and ``mrdb_release2``. In ``mrdb_9600`` and
``mrdb_lane_9600`` every run passes too, and the group fails only because
the rows of ``latency_mr`` and ``lane_skew`` in ``tb/pending`` now have
nothing under them. Sign-off's ``rtl_simulation_s`` was 30.7 to 38.8 s for
the new bench and 29.1 to 34.7 s for the locked one, on a shared and loaded
machine, with no difference beyond that spread.

Not run
-------

Gate-level runs, coverage and mutants were not run, since no netlist was
built here. The rows of ``tb/pending`` are left as they stand. The interface
does not give the edge at which a DISCARDS write takes effect, nor the edge
that sets STATUS.ready after a switch or re-centring, so the clear stays a
bound and the ready edge is still found from the first command carried out.
The count of ignored commands after a core reset was already exact.

Exact DISCARDS clear
--------------------

The clear of DISCARDS inside ``latency_mr``'s re-centring is now checked to
the count. The RTL fixes the path from APB to a top register in the same way
as to a lane. The request passes two synchronizer flops, the register file
decodes it on the next edge and writes the register on the one after, so with
c as in the APB section of *MRDB core interface* a top register write takes
effect at edge c + 3. A refused command is registered, decoded and counted two
edges after the edge at which it was sampled, and the clear wins where the two
meet. A clear that takes effect at edge E therefore leaves exactly the
discards of commands sampled at E - 1 or later. The interface now says both,
next to the lane's rule.

In the patched bench the re-centring with a clear starts the APB request
watcher of the ``prbs`` run on an idle bridge, before the drain read and the
CLK_CTRL write, because the clear's request waits for the fourth ``apb_clk``
edge after CLK_CTRL completed. The clear's edge E is found from the watcher,
and DISCARDS must equal the commands refused from E - 1 up to the first one
carried out. The earlier bound from psel and the completing edge, and the
guard that the clear ends two edges before the first command carried out, are
kept as they were. Release 1.0's bench has no such clear, so only
``eco/tb.patch`` changed. A typical line at 0.833 ns:

.. code-block:: text

   re-centring: DISCARDS 78, commands refused from edge 2032 to 2155, clear written between edges 2045 and 2123, taking effect at 2079

The bound here allowed 32 to 110, and the exact check takes 2156 - 2078 = 78.

A wrong edge fails
~~~~~~~~~~~~~~~~~~

On a copy of the patched bench with the clear's edge taken as c + 4,
``latency_mr`` fails at each of the three points tried (0.833 ns at APB
phases 1 and 5,000 ps, 0.909 ns at 2,500 ps). With c + 2 it fails the other
way at both points tried:

.. code-block:: text

   c + 4, 0.833 ns, APB phase 1 ps
   ERROR 2736.406 ns: DISCARDS 78 after a clear that took effect at edge 2080, with commands refused from 2032 to 2155; expected 77
   c + 4, 0.909 ns, APB phase 2500 ps
   ERROR 2768.815 ns: DISCARDS 87 after a clear that took effect at edge 2018, with commands refused from 1974 to 2102; expected 86
   c + 2, 0.833 ns, APB phase 1 ps
   ERROR 2736.406 ns: DISCARDS 78 after a clear that took effect at edge 2078, with commands refused from 2032 to 2155; expected 79
   c + 2, 0.909 ns, APB phase 2500 ps
   ERROR 2768.815 ns: DISCARDS 87 after a clear that took effect at edge 2016, with commands refused from 1974 to 2102; expected 88

Both counts lie inside the old bound, which passed them.

The ready edge stays as it was
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface does not give the edge at which STATUS.ready is set after a
core reset, a switch or a re-centring, and we left that check as it was.
The bench already checks the ready edge exactly as seen at the ports. Every
command of the stream before the first one carried out must be refused and
counted, every later one must be carried out, and without a clear DISCARDS
must gain exactly the refused ones. What is missing is a prediction of that
edge, and the RTL does not allow a short and true one:

- The FIFOs judge their strobes over fixed 16-edge windows that start at the
  last recentre pulse (at the release after a core reset). A FIFO centres
  after the first window in which its pointer advanced 15 to 17 times. After
  a switch or a reset that depends on when the PHY changes the strobe rate,
  or when each strobe domain leaves reset, against that window grid, and a
  window that overlaps the change may or may not pass. Ready then moves in
  steps of 16 edges with the PHY's timing, not with the strobe phases alone.
- After a switch, the edges across the mux depend on the phase between the
  two PLL clocks, since the mux takes two or three edges of the old clock.
- The recentre pulses follow a fixed drain of 100 edges after the top's
  sequencer goes idle, sized for the largest write alignment. The interface
  gives the drain as a condition (every accepted burst has left its port),
  which a burst held in a lane's alignment meets earlier. Only for a
  re-centring of an idle core with steady strobes is the ready edge a fixed
  count after the CLK_CTRL write, and stating it would tie the interface to
  the drain count, the window grid and the lane's pipeline.
- The bench cannot see the edge at which a FIFO centres, since LANE_STATUS is
  read over APB only.

Results
~~~~~~~

``make bench-sweep SWEEP_PERIODS="0.833 0.870 0.909" SWEEP_PHASES="1 2500
5000 7777" SWEEP_JOBS=4`` runs both benches, the twelve runs and
``retrain_miss`` and ``recentre``, in Verilator. All 336 runs passed.

==========  ==========  ====================  ==================  ==================
bench       period, ns  runs passed           DISCARDS after the  clear's edge to
                        (14 runs, 4 phases)   clear               the first command
                                                                  carried out
==========  ==========  ====================  ==================  ==================
1.0         0.833       56 of 56              --                  --
1.0         0.870       56 of 56              --                  --
1.0         0.909       56 of 56              --                  --
1.1         0.833       56 of 56              78 at every phase   77 edges
1.1         0.870       56 of 56              82 at every phase   81 edges
1.1         0.909       56 of 56              86 or 87            85 or 86 edges
==========  ==========  ====================  ==================  ==================

In every run the count read is one more than the edges from the clear's edge
to the first command carried out, as the interface's rule gives.

The simulator passes the patched ``latency_mr`` with seed 1 at 0.833 ns (APB phase
2,162 ps, DISCARDS 77) and seed 2 at 0.909 ns (8,025 ps, DISCARDS 86).

Only ``latency_mr`` of the patched bench changed. In the make build at
0.909 ns it took 3.47, 3.76 and 3.95 s of CPU against 3.37, 3.57 and 3.71 s
for the previous patch, run alternately on a loaded machine, so the watcher
costs no more than the spread. The twelve patched runs took 65.1 s together in
that build one after another, which is not sign-off's build, and sign-off's
``rtl_simulation_s`` was not measured here, so the 40 s aim is unchecked for
this change.

Not run: the simulator, sign-off's bench group, gate-level runs,
coverage and mutants, and the 9600 configurations.

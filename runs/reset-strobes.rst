Strobe returns after a core reset
=================================

Release 2.1 starts a capture FIFO's first centring window at the release of
``core_rst_n``. The strobe domain leaves reset two strobe edges after the
lane, so the write pointer stands still for the first few edges of that
window. A strobe that still runs at the MR rate can then count 15 to 17
entries in it, and the FIFO centres on the MR rate. STATUS.ready rises, and
once the strobe is back at the 1N rate the FIFO sits one entry off (near) or
slips. Release 2.2 starts the first window at the first pointer move that the
FIFO sees and rejects a window whose pointer strays from one entry a core
edge (interface, Capture FIFOs, Centring rule). This record covers release
2.2's testbench for that rule: a new directed run ``reset_strobes``, the
changed ``resets`` and the ready edge of ``reset_handshake``.

All runs below used Verilator, as sign-off does, with apb_clk's first rise at
6379 ps, on release 2.1's sources from ``make eco-sources`` (with the PHY model
that numbers pulses at their nominal rise) and the patches of eco/release-2.2
applied to a copy. "Release 2.1" means the same bench on release 2.1's RTL.

Run reset_strobes
-----------------

Each case switches to MR mode, starts traffic and applies a core reset of its
minimum length (200 ns) with every strobe at the MR rate. After the release
the chosen strobes return to the 1N rate a number of MR periods later and the
rest at once. A valid command on every edge makes DISCARDS give the edge that
sets STATUS.ready. That edge must come after the first 1N pulse of the last
strobe to return and no more than 48 core edges after it. Then the PHASE flags
are cleared, checked traffic runs, and every lane must read its three FIFOs
centred with no slip and no near flag.

hwck, rck0 and rck1 return alone every 8 MR periods, from 2, 4 and 6 periods
on, and all three together every 4 periods from 3, up to 84 periods (61 core
edges at 0.909 ns). Every set also has a case that stays at the MR rate for
200 ns after the release. That makes 57 cases, which cover the first three
centring windows and run well past them.

============  ================  ================  ====================
RTL           0.833 ns          0.909 ns          failing checks
============  ================  ================  ====================
release 2.1   FAIL, 20 of 57    FAIL, 38 of 57    ready under MR, near,
                                                  slip, data, STATUS
release 2.2   PASS              PASS              none
============  ================  ================  ====================

Release 2.1 sets ready 39 edges after the release when a lone strobe returns
late, and 23 edges after it when all three stay at the MR rate long enough.
Some lines from release 2.1 (run with ``+error_limit=100000``):

.. code-block:: text

   ERROR 22382.817 ns: hwck back after 58 MR periods: STATUS.ready set at release + 39, while hwck ran at the MR rate up to release + 44
   ERROR 20092.817 ns: hwck back after 50 MR periods: lane 0 PHASE 0017, a near flag is set after ready
   ERROR 13955.317 ns: edge 11374 pc0_wdata lane 0 = 15, expected a7 (UIs in ff)
   ERROR 134512.817 ns: all strobes back after 39 MR periods: STATUS.ready set at release + 23, while hwck ran at the MR rate up to release + 27
   ERROR 135342.817 ns: all strobes back after 39 MR periods: lane 0 LANE_STATUS 0077, expected every FIFO centred and no slip
   ERROR 71102.817 ns: rck0 back after 200 ns: STATUS.ready set at release + 39, while rck0 ran at the MR rate up to release + 162

The first error of each run is ``STATUS reads c once ready, expected 4``
(slip set while waiting for ready). The 0.909 ns run ends with 3,361 errors
and the 0.833 ns run with 1,484.

Which cases fail on release 2.1 depends on the phase of the MR clock at the
release, and the apb_clk phase moves it. In the simulator at eight apb_clk
phases (1 to 8750 ps), release 2.1 failed 39 to 42 of the 57 cases at
0.909 ns and 18 to 20 at 0.833 ns. At 2162 ps, the phase of seed 1, it failed
41 and only 6. Release 2.2 passed every case at all nine phases and both
periods.

Release 2.2 passes all 57 cases at both periods. Ready comes 17 to 34 edges
after the last strobe's first 1N pulse at 0.909 ns and 19 to 35 at 0.833 ns,
well within the interface's 48. Some cases at 0.909 ns:

==========================  ====================  ===============
last strobe back after      first 1N pulse        ready
==========================  ====================  ===============
hwck, 2 MR periods          release + 3           release + 28
hwck, 18 MR periods         release + 15          release + 44
rck0, 36 MR periods         release + 28          release + 59
all, 15 MR periods          release + 13          release + 44
all, 83 MR periods          release + 62          release + 91
rck1, 200 ns                release + 161         release + 187
==========================  ====================  ===============

With the bound set to 20 edges in a scratch copy of the bench, the run
failed at 0.909 ns in the simulator on both checks that the bound drives:

.. code-block:: text

   ERROR 1219.067 ns: hwck back after 2 MR periods: STATUS.ready set at release + 28, more than 20 edges after the last strobe returned at release + 3
   ERROR 4179.067 ns: hwck back after 10 MR periods: DISCARDS 35, so ready came after the 34 commands of the stream

``make bench-reset-strobes`` runs it in the simulator at both periods (15.4 s
for both), and ``make bench-reset-strobes-verilator`` in Verilator (131 s at
each period). It is outside the twelve sign-off runs.

Run resets
----------

``resets`` applies three core resets with the strobes at the MR rate and
compares their DISCARDS. The release 2.1 version returned rck0 and rck1
after 21 and 23 MR periods so that every FIFO centred in the first window,
which started at the release, and expected the third reset (every strobe back
after 10 periods) to read exactly 16 more. On release 2.1 that gave 19, 19
and 35. Under the new rule the first window starts at the first pointer move,
seven or eight edges after the release, so the 21 and 23 period returns fall in
the middle of it and both FIFOs centre a window later. Release 2.2 then reads
39, 39 and 23, and the old check fails.

The new version returns hwck and one read strobe after 10 MR periods, near
the start of the first window, and the other read strobe after 22, in the
middle of it. That late FIFO alone centres a window later and sets ready. The
swapped reset must read the same count, and a third reset with every strobe
back after 10 periods must read exactly 16 fewer. The checks stay as strict
as before, only their direction changed.

=======================  ===========  ===========  ===========  =======
RTL                      period (ns)  rck0 late    rck1 late    all early
=======================  ===========  ===========  ===========  =======
release 2.2              0.909        39           39           23
release 2.2              0.833        39           39           23
release 2.1              both         35           35           35
lane survivor 5          0.909        38           39           23
lane survivor 5          0.833        38           39           38
late rck1 synchronizer   0.909        39           41           25
late rck1 synchronizer   0.833        39           40           24
=======================  ===========  ===========  ===========  =======

Release 2.2 passes and every other row fails. The simulator gave the same
counts, except 39, 41 and 25 for the late mutant at 0.833 ns. Lane survivor 5 ties pin B2 of
``u_fifo_rck0.u_reset_sync.u_bypass.u_mux`` to 1, so the rck0 strobe domain
leaves reset with the lane. The late mutant makes ``u_fifo_rck1``'s reset
synchronizer two flops longer. Both were built in scratch copies of release
2.2's RTL. Each fails on ``DISCARDS 38 with rck0 back at the 1N rate later and
39 with rck1 later: ready moved`` or the like, at both periods.

Paused return on one lane
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check of the top first caught 28 of 30 mutants. Survivor 3
holds ``recentre`` at 1 in the logic of ``steady`` of lane 2's rck1 FIFO, so
that flag is set again at every edge. The FIFO then judges a window only by
its total and its last edge, and forgets a drift or a double stand-still
earlier in it. None of the resets above makes a window like that.

``resets`` now ends with two more core resets. In the first, lane 2's rck1
stays at the MR rate for 16 MR periods after the release, stops for two core
cycles and then runs at the 1N rate, while every other strobe is back after
10 periods. This is a PHY that pauses its strobe while it changes rate. The
first window of that FIFO picks up one or two extra entries at the MR rate
and loses them again in the stop, so its total lands in 15 to 17. The
pointer runs ahead of one entry a cycle and then stands still twice in a
row, so the window must fail and the FIFO centres one window later. The
second reset pauses lane 2's hwck in the same way. Both must read the same
DISCARDS, and 16 more than the reset with every strobe back after 10 periods.
The bench holds one lane at the MR rate with a new flag (``mr_held``) and
stops its strobe with the existing pulse skip.

The mutant was built in a scratch copy of release 2.2's RTL, with ``steady``
set at every edge in ``u_lane2.u_fifo_rck1`` alone, and run with the new bench
in Verilator (seed 1).

==============  ===========  ==============  ===========  ===========  =======
RTL             period (ns)  apb_clk (ps)    rck1 paused  hwck paused  verdict
==============  ===========  ==============  ===========  ===========  =======
release 2.2     0.833        1000 to 6379    39           39           PASS
release 2.2     0.909        1000 to 6379    39           39           PASS
release 2.2     0.909        9000            40           40           PASS
release 2.2     0.833        9000            39           39           PASS
survivor 3      0.833        all four        23           39           FAIL
survivor 3      0.909        1000 to 6379    23           39           FAIL
survivor 3      0.909        9000            24           40           FAIL
==============  ===========  ==============  ===========  ===========  =======

The apb_clk phases were 1000, 3000, 6379 and 9000 ps. At 9000 ps and
0.909 ns every count, the reset with all strobes back early included, is one
higher, so the checks still hold. The mutant fails with ``DISCARDS 23 with
lane 2's rck1 paused on its return and 39 with its hwck paused: ready
moved``.

We picked the timing with the reference model first. Its new test of the
paused return tries every strobe phase in 7 ps steps at both periods. The
first window counts 15 to 17 and fails the drift check, the FIFO centres 16
edges later, and a copy of the window whose ``steady`` is set at every edge
centres on the first window. With the stop taken out, the window counts 18
and the test fails. We then checked the margin in Verilator at 6379 ps. The correct RTL passed with the MR run ended after 14
to 18 periods and stops of one to three cycles, at both periods. The mutant
was caught everywhere except with a stop of three cycles at 0.909 ns, where
it reads 39 too. The bench uses 16 periods and two cycles, inside that
range.

Lane 2's first 1N pulse comes 16.4 to 19.8 ns after the release, at core
edge 14 to 16, and ready is set at edge 43 (DISCARDS 39, against 24 at edge
28 in ``reset_handshake``), 27 to 29 edges later and inside the interface's
48. ``resets`` does not check the
bound itself, and this figure is worked out from the counts, not measured.

Sign-off's bench, coverage and mutant checks of the top (``signoff run
signoff/mrdb_eco22.toml --only lock,design,bench,mutants,coverage``) then
passed with the new bench. The twelve runs took 42 s in all, against 53 s in
the earlier run.

.. code-block:: text

   PASS  bench        42 of 42 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 905 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   3,all,caught,test=resets,"lane_capture_fifo.sv:194: u_lane2.u_fifo_hwck.recentre stuck at 1 in 'if (recentre) begin', in the logic of u_lane2.u_fifo_rck1.steady"

The same check of ``mrdb_eco22_8800`` (bench and mutants, without
coverage) also caught 29 of 30, survivor 3 by ``resets`` again and survivor
6 the one left. Its twelve runs took 54 s in all.

Survivor 6
~~~~~~~~~~

Survivor 6 never takes the CENTRE arm of ``top_switch`` in the logic of
``asked_q``, so that flag is no longer cleared when CENTRE ends. We take it
as equivalent and did not try to kill it. ``asked_q`` is read only at the
edge that leaves CENTRE, where ``recentred`` takes its old value, and that
read comes before the clear. CENTRE is entered only from reset, which clears
``asked_q``, or from MOVE. MOVE is reached only through DRAIN, and DRAIN only
from RUN at a start, which writes ``asked_q`` with the pending request. So
every read sees the value of the reset or of the last start, whether or not
the clear happened, and no output or other register reads ``asked_q``
between. The state register has exactly the four states, so the default arm
cannot be reached either. This is an argument and was not proved by
equivalence.

Ready edge with the strobes at the 1N rate
------------------------------------------

``reset_handshake`` now also checks the edge that accepts the first command
after a core reset with every strobe at the 1N rate. Counting the first core
edge that takes the release as edge 1, it must be edge 28, or 29 when a strobe
rises within its jitter of a core edge.

=============  ==================  ========
RTL            ready (edge)        DISCARDS
=============  ==================  ========
release 2.1    39                  35
release 2.2    28                  24
=============  ==================  ========

Both periods give the same edges, since the run stays in 1N mode. Release 2.1
fails with ``STATUS.ready set at edge 39 after the release with every strobe
at the 1N rate, expected 28``.

Run times
---------

The twelve sign-off runs of release 2.2's bench took 1.0 to 14.5 s each in
Verilator at both periods, all passing (``resets`` 5.4 and 5.7 s, ``prbs``
the longest), within the 40 s aim. With the two paused resets ``resets``
takes 8.6 s at 0.909 ns and 8.7 s at 0.833 ns, on a loaded machine. Of the directed runs, ``recentre`` took
1.7 s and ``retrain_miss`` 40.4 s at 0.909 ns and 37.0 s at 0.833 ns, both
passing.

Not covered
-----------

* The 29th edge of ``reset_handshake`` was not reached. No strobe rose at a
  core edge in these runs.
* Apart from ``reset_strobes`` above, every run used one apb_clk phase. The
  bench sweep over periods and phases was not run on release 2.2's bench.
* ``reset_strobes`` does not set the MR clock's phase at the release, and on
  release 2.1 at 0.833 ns as few as 6 of 57 cases failed. It failed at every
  phase tried, but no phase was shown to be the worst.
* Survivor 6 is left in both mutant checks as equivalent by argument, not
  by a proof.
* The paused resets pause lane 2 alone and check the ready bound only by
  arithmetic. A pause on other lanes, other pause lengths in sign-off's runs
  and other strobe phases were not tried in the simulator.
* Every strobe rises on the falling core edge (phase 500) in
  ``reset_strobes`` and ``resets``, so all lanes see the same edges, and the
  bench takes the return edge from lane 0's strobe. Other strobe phases were
  not tried after a reset.

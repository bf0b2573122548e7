MRDB core release notes
=======================

Each release of the MRDB core is one layout and one testbench, built by
``make signoff`` from a clean checkout and signed off by the machine's
``signoff`` command. The figures here come from the release runs named in
each section, whose records stand in ``runs/``.

Release 2.3's testbench
-----------------------

The RTL and layout of every release are as released. The testbench of every
release now runs held reads in 1N mode:

- ``holds`` ends with sixteen groups in 1N mode, each with a read held one
  cycle and a read of the held read's channel two edges later, half of them
  with a write of the other channel between the two reads of one channel.
  This is the traffic in which a fault that lets two reads of one channel
  share a pair of read SRAM words shows at the ports, such as ``if
  (!(read_leaving))`` for ``if (read_leaving)`` at ``rtl/top_sequencer.sv``
  line 163 (run record *Held reads in 1N mode*). With that fault ``holds``
  fails at both MR periods (158 and 208 errors at seed 1, and at every seed
  from 2 to 10). Without it, it passes on the RTL of releases 1.0, 1.1, 2.2
  and 2.3 at both periods, and the sweep of ``holds`` on release 2.3's bench
  passed all 110 runs.
- ``make bench-faults`` puts each fault of ``tb/faults.tsv`` into a copy of
  release 2.3's sources and requires its run to fail at both MR periods,
  with the same run passing on the unchanged sources. CI and ``make
  signoff`` run it.
- Run ``release-2.3-bench`` (commit 8943c28, run record *Release 2.3 with
  the held-read bench*) signed off release 2.3 with this bench: SIGNOFF
  PASS for its lane and top at 1.2 and 1.1 GHz, with the figures and
  pictures of run ``release-2.3``, and the bench's twelve runs in 21 to
  24 s.

Release 2.3
-----------

Release 2.3 is a functional ECO of release 2.2's routed lane that mends the
write alignment line. The line folded a rank's first entry modulo its depth,
so a rank whose write cycle delay is above ALIGN_DEPTH - 4 (92) had its
burst written into entries of other ranks' bursts. A write of another rank
on the same lane and channel, inside the Spacing rule, then came out of the
PC port with UIs of the out-of-range burst merged into it, although the
interface promises that such a delay gives undefined data for its own rank
and nothing else. For example, with rank 3's 1N table entry of lane 3 for
PC1 writes at 0x460 (a cycle delay of 96), rank 3's burst all ones and rank
0's write two cycles after rank 3's, lane 3's ``pc1_wdata`` read 0xaf where
rank 0's UIs give 0xa4. Such a rank now takes a parked address past the line's last entry,
which no entry matches, so its burst writes nothing and every other burst is
exact. The read line only reads its entries, so an out-of-range read delay
never harmed another burst.

- The ECO stage copies the new cones of the 56 rank address registers into
  release 2.2's routed lane and repairs the new cells alone to a setup
  margin of 15 ps: 290 cells added, 209 removed, no release cell resized or
  moved (run record *Release 2.3 ECO stage on the routed lane*). No flop is
  added. The lane's outline, pins and abstract and the top's layout are
  release 2.0's byte for byte.
- The new run ``write_delay_range`` places ranks with write cycle delays of
  93 and from 96 to 127 beside other ranks' writes in 1N and MR mode, on
  several lanes and both channels, with the other ranks' bursts where the
  folded ones would land, and checks their UIs and enables exactly. A delay
  of 92 is checked exactly too. The run fails on release 2.2's RTL (18
  errors at each MR period) and passes on release 2.3's (run record *Write
  cycle delays out of range*). The bench's own Spacing check now takes two
  bursts in the order in which they start at the port.
- The directed runs ``retrain_miss``, ``recentre``, ``reset_strobes`` and
  ``write_delay_range`` run on release 2.3's RTL and bench at 0.833 and
  0.909 ns, in CI and in ``make signoff``. ``make bench-sweep`` takes release
  2.3's bench, and its sweep on release 2.3's RTL passed all 1,650 runs (11
  MR periods, 10 ``apb_clk`` phases, 15 runs; ``reset_strobes`` stays out of
  the sweep, run record *Testbench sweep of release 2.3*).
- The interface states fourteen outcomes that a testbench had to guess
  (reserved bits, the sampling edge of a register read, the generators'
  start, stop and inject, ready after a switch or a re-centring, and more).
  Each matches the RTL. With both channels in 1N mode, a read may follow
  another by one cycle only where the read before those two came at least 3
  cycles before the first, so that a read is held at most one cycle.
- ``make signoff`` signs off release 2.3, and ``make signoff-release2``
  releases 2.1 and 2.2.

Run ``release-2.3`` (commit d5ef343, run record *Release 2.3*) gave SIGNOFF
PASS for release 2.3's lane and top at 1.2 and 1.1 GHz. The ECO's price,
from that run:

==================================  ===================  ===================
figure                              release 2.2          release 2.3
==================================  ===================  ===================
lane setup slack, 1.2 / 1.1 GHz     +7.7 / +24.6 ps      +6.8 / +23.7 ps
top setup slack, 1.2 / 1.1 GHz      +37.3 / +109.5 ps    +37.7 / +109.3 ps
hold slack, lane and top            +8.3, +13.9 ps       +8.3, +13.9 ps
lane cells placed, cell area        17,541, 3,391.2 um2  17,622, 3,399.3 um2
lane power, MR workload, TT         7.85 mW at 1.2 GHz   7.85 mW
top power with its lanes            97.6 mW at 1.2 GHz   97.6 mW
==================================  ===================  ===================

The lane's worst path at 1.2 GHz is a release path with unchanged cells, the
SRAM read data from ``rd_slice`` into ``rd_slice_q``, and it reads 0.9 ps
less than in release 2.2. The new cones stand 17 ps from the limit in the
stage's timing, after the repair of the new cells alone.

Release 2.2
-----------

Release 2.2 is a functional ECO of release 2.0's routed lane that changes
when a capture FIFO centres. In release 2.1 a FIFO's first window after a
core reset started at the release, while the strobe domain was still leaving
reset, so the window counted a pointer that stood still for about five core
edges. A strobe still at the MR rate could fill that gap, count 15 to 17
entries and centre its FIFO on the MR rate. STATUS.ready then rose, and once
the strobe returned to the 1N rate the FIFO sat one entry off or slipped,
against the interface's promise that ready follows once the strobes run at
the 1N rate. A core reset in MR traffic takes exactly this path.

The new centring rule (*MRDB core interface*, section Capture FIFOs,
Centring rule) starts the first window after a reset at the first pointer
move that the FIFO sees, and centres a FIFO only on a window in which the
pointer stayed within one entry of one entry a core edge at every edge and
never stood still at two edges in a row. A fresh review of the first rule
(R22-1 to R22-8 of *Design review*) found that an MR strobe that pauses
inside a window could still centre its FIFO, which the drift check closes,
and the reference model found the last such case, which the two-zero rule
closes. The model follows the RTL edge for edge. No integration requirement
on the PHYs is added.

- Each FIFO gains five flops (``started``, a two-bit drift, ``steady`` and
  ``stood``), fifteen a lane. The ECO stage copies their cones and the new
  next state of the 36 window registers into release 2.0's routed lane,
  legalizes and routes them incrementally: 243 cells added, 120 removed,
  none resized or moved (run record *Release 2.2 ECO stage on the routed
  lane*). The lane's outline, pins and abstract and the top's layout are
  release 2.0's byte for byte.
- With every strobe at the 1N rate through a reset, ready now rises at edge
  28 after the release instead of 39, so the DISCARDS count after a reset
  falls by 11.
- The testbench of release 2.2 is a patch on release 2.1's. Its new run
  ``reset_strobes`` fails on release 2.1's RTL (38 of 57 cases at 0.909 ns,
  20 at 0.833 ns) and passes on release 2.2's, and ``resets`` was rebuilt
  for the new rule, with a case that stops a strobe for two cycles on its
  way back (run record *Strobe returns after a core reset*).
- The bench's PHY model numbers each strobe pulse at its nominal rise, and
  the half-bit exemption of the check after a switch is E + 42 ps at the
  falling point (review item TB-2), in the interface, the model and the
  bench. ``make bench-sweep`` passed all 1,848 runs on release 1.0's and
  release 1.1's RTL and benches (run record *Testbench sweep with the PHY
  model numbering fix*). It was not run on release 2.2's.
- ``check-sram-stress`` times the top at FF with the SRAM macro at 0.7 of
  its delay (review item G-7, run record *SRAM lead stress run at FF*).

Run ``release-2.2`` (commit dcbcbb3, run record *Release 2.2*) gave SIGNOFF
PASS for release 2.2's lane and top at 1.2 and 1.1 GHz, and for release
2.1's four configurations beside them. The ECO's price, from that run:

==================================  ===================  ===================
figure                              release 2.1          release 2.2
==================================  ===================  ===================
lane setup slack, 1.2 / 1.1 GHz     +7.2 / +31.8 ps      +7.7 / +24.6 ps
top setup slack, 1.2 / 1.1 GHz      +37.1 / +109.6 ps    +37.3 / +109.5 ps
hold slack, lane and top            +8.3, +13.9 ps       +8.3, +13.9 ps
lane cells placed, cell area        17,418, 3,376.5 um2  17,541, 3,391.2 um2
lane power, MR workload, TT         7.80 mW at 1.2 GHz   7.85 mW
top power with its lanes            97.2 mW at 1.2 GHz   97.6 mW
==================================  ===================  ===================

At 1.1 GHz the lane's worst path is ``core_rst_n`` into a PRBS checker's
error flag, which the new cones' reset inverter loads on the port buffer's
net, so the 1.1 GHz target of the ECO is 15 ps.

Release 2.1
-----------

Release 2.1 is release 2.0's layout, unchanged, signed off at MR 1.2 GHz
with a mended testbench. Run ``release-2.1`` (commit e39b006, run record
*Release 2.1*) gave SIGNOFF PASS for all eight configurations under
``--release``. Its DEF, netlists and GDS are those of run ``release-2.0``,
and its hand-off views equal release 2.0's apart from time stamps.

The testbench now places every command by core edge, wherever the APB
clock's edges fall. The old bench counted core edges on the rising edge and
drove commands on the falling one, and a task that came back from an APB
access in the core clock's high phase issued its next command one edge
early. At 0.833 ns that put command pairs inside the Spacing rule of *MRDB
core interface*, and the runs ``latency_mr`` and ``lane_skew`` failed on
data that the interface leaves undefined (run record *Locked testbench at
833 ps*). The same race made ``lane_skew`` fail at 0.900 ns, so releases 1.0
and 1.1 had passed at 0.909 ns only because of where the APB grid fell. With
the mended bench:

- every wait on an APB access, a delay or another clock ends on a core edge
  before the bench counts edges again;
- the DISCARDS write of a re-centring is placed in core edges from the
  re-centring's start;
- an assertion fails whenever the bench itself issues two commands inside
  the Spacing rule, except in runs that break it on purpose;
- the phase of ``apb_clk`` against the core clocks is drawn for each seed.

The bench also times the PRBS checkers (review item P-3) and the DISCARDS
clear of a re-centring to the core edge, from the edge at which an APB
access acts, which the interface's APB section now states. The ready edge
after a reset, switch or re-centring is still not predicted. The design sets
it by 16-edge centring windows, the mux and a fixed drain, which the
interface does not state, so the bench checks it at the ports only: every
command before the first one carried out is refused and counted.

Other review items closed in release 2.1:

- G-8: the PHASE tolerance of E + 62 ps is in the interface, the reference
  model, its tests and the bench, and ``retrain_miss`` runs a FIFO at
  E + 61.9 ps (run record *PHASE tolerance at E + 62 ps*).
- G-7: ``check-sram-lead`` judges the SRAM clock's lead over the lane
  registers at FF against 70 ps (run record *SRAM clock lead at FF*).
- Lane mutant survivor 5, a strobe domain released without its reset
  synchronizer, is killed by ``resets`` (run record *Strobe reset test*).

A review of the bench's diff against release 2.0 found no check removed or
loosened beyond G-8's tolerance, and four findings, TB-1 to TB-4 of *Design
review*. TB-1 (the strobe test could not fail on a late release) is fixed.

Release 2.0
-----------

Release 2.0, speed grade 9600, carries release 1.1's function (the frozen
RTL with ``eco/rtl.patch``) at MR 1.2 GHz on the same die, lane outline,
pins and pin order. Releases 1.0 and 1.1 keep their scripts' behaviour, and
each change below is a setting of the grade, which ``make GRADE=9600``
builds into folders of its own.

- The grade's constraints are written by ``constraints/grade.tcl`` from the
  1.1 GHz files: the specification's budgets at the top, the lane's budgets
  at 1.2 GHz (*Port budgets and constraints*, section Speed grade 9600), and
  the SRAM read data at the lane taken from 100 ps at the earliest. The last
  took the lane's hold buffers off those inputs, the worst class of path at
  the grade (run record *Release 1.1 timed at the 9600 grade*).
- The lane's Gray bits carry the kit's hold cell, whose rise and fall match,
  so the first-stage skew keeps at least 7.6 ps in hand against 15 ps, where
  release 1.0 kept 0.6 ps.
- The lane's 33 synchronizer flops are LVT. Their resolution time constant,
  measured at SS (run record *Resolution time constant of the synchronizer
  flop*), is about 14 ps against 24 ps for RVT, which takes a Gray
  synchronizer's MTBF at 1.2 GHz from hours to decades a module.
- The top's west pins are placed from a table of release 1.1's shapes, and
  closing ECO rounds on sign-off's extraction mend only what misses (run
  record *Top at speed grade 9600*).
- Each lane's rank and reset registers in the top are fenced into the 22
  rows under the lane's pins (review item G-12).

Run ``release-2.0`` (commit 27f1f3a, run record *Release 2.0*) signed the
layout off at the specification's 1.1 GHz limits. At 1.2 GHz it failed only
on the locked testbench's two runs and on coverage, mutants and gate-level
simulation, which need every run to pass.

The price of the grade, from run ``release-2.0`` against release 1.1:

==================================  ===================  =================================
figure                              release 1.1          release 2.0
==================================  ===================  =================================
lane cells placed, LVT share        17,613, 6.6%         17,418, 11.0%
top cells placed, LVT share         14,018, 24.7%        13,620, 26.0%
SLVT share                          0%                   0%
lane cell area                      3,523.8 um2          3,376.5 um2
top cell area (own cells)           1,663.2 um2          1,649.1 um2
lane power, MR workload, TT         8.42 mW at 1.1 GHz   7.82 mW at 1.2 GHz, 7.32 at 1.1
top power with its lanes            99.3 mW at 1.1 GHz   97.4 mW at 1.2 GHz, 90.5 at 1.1
lane leakage (TT)                   7.1 uW               6.5 uW
static IR drop, lane and top        0.49%, 1.13%         0.40%, 1.17%
==================================  ===================  =================================

The lane is smaller and draws less than release 1.1's because the hold
buffers on its 24 SRAM inputs, which toggled with the data every cycle, are
gone. Utilization is 79.4% in the lane and 60.8% over the die.

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0's lane: a PRBS checker also counts a UI
that ends a run of 31 zeros. The RTL and testbench changes are patches in
``eco/``, and a scripted stage copies the changed cones into the routed
release 1.0 lane. The top keeps release 1.0's layout. Both releases were
signed off in run ``release-1.1`` and again in run ``release-2.0``, and
their figures stand in ``runs/signoff.csv``.

Release 1.0
-----------

Release 1.0 is the first layout at MR 1.1 GHz and 1N 800 MHz, signed off
in run ``release-1.0-2``.

Weaknesses
----------

These are known and not fixed.

- The SRAM clock pins' low phase at SS is 404.6 ps at 1.2 GHz, 4.8 ps above
  check-pulse's bound of 399.8 ps. The eight buffers between the core mux
  and the SRAMs lengthen the high phase by 12 ps (run record *Top at speed
  grade 9600*). The top's layout does not change in releases 2.1 and 2.2,
  so this stays.
- The lane's setup slack at 1.2 GHz is +7.7 ps (+7.2 ps in release 2.0),
  set by the SRAM inputs' budget of 700 ps, whose real path the top times.
- Releases 1.0 and 1.1 use RVT synchronizers, whose measured resolution
  time constant gives a Gray synchronizer of a parked strobe an MTBF of days
  at 1.1 GHz. They are frozen, so this is listed, not mended.
- The top's own synchronizers (APB bridge, core mux selects, resets) stay
  RVT at the grade. Their events are rare, but a sustained APB load of 10^6
  accesses a second would bring the APB request's MTBF to years.
- Rising data on LVT flops has no measured time constant (*Design review*,
  section Speed grade 9600).
- The fifteen flops that release 2.2's ECO adds to each lane sit on no scan
  chain, because the stage does not restitch the routed lane's chains. Scan
  shift is release 2.0's, and scan patterns do not reach the new centring
  state.
- Step 1 of the live switch acts on a FIFO's changed flag alone after a
  reset. A FIFO that centred one entry off, which release 2.2 allows only for
  a strobe that stops in the last edges of a window and then also sets slip,
  would go into 1N training (review item R22-5).
- The top's mutant survivor 6 of release 2.2, the clear of the switch
  control's requested flag in its centring state, is argued equivalent in
  run record *Strobe returns after a core reset*, without a proof.
- The twelve sign-off runs of the bench took 41 to 47 s in all in run
  ``release-2.2`` on a loaded machine, over the 40 s that sign-off aims at,
  which slows its gate-level and mutant checks.
- No run shows an APB access that completes in the first cycle after a
  core reset, since the interface lets such an access end with an error
  (review item TB-4).

Testbench at alignment depth 96
===============================

At ``ALIGN_DEPTH`` 96 the twelve sign-off runs of the testbench took 65.5
CPU seconds together on Verilator, against the aim of 40 s, and the first
mutant run left 11 survivors, which kept the control draw at 13 of 20 (bar
14). This record covers the changes to the testbench that followed. The RTL
was not changed.

Run time
--------

Each lane has 4 x 96 clock-gated alignment entries, so the simulator sees
3,072 gated clocks, and every distinct time at which any clock input changes
costs it a pass over the whole design. A quiet core edge costs about 0.9 ms
of CPU, and the bench gave it far more edge times than it needed:

- The runs with several strobe phases placed every phase on its own pair of
  edge times (16 extra times per cycle in ``lane_skew``, about 48 in
  ``clock_switch``).
- The MR period is an odd number of picoseconds (909), and a strobe at the
  default phase fell 1 ps before the next core edge, so even the default
  phase added an edge time in MR mode.
- Lane 7 of ``clock_switch`` drew its jitter for each strobe and both edges,
  which added up to six random times per cycle.
- ``clock_switch`` and ``holds`` kept the unused PLL clock running.
- An APB access takes about 90 ns, 80 to 100 core edges, and the register,
  PRBS, rank and reset runs made 47 to 127 of them, most of them in MR mode.

The strobe generator now pairs phases half a period apart: the phase below
one half is high for the shorter half of the period, like the core clock, and
its partner rises on its falling edge and is high for the longer half. The
phase sets are ``110/610, 220/720, 280/780, 390/890`` (per mille of a period
after the core edge), all inside the 10% to 90% window of *MRDB core
interface*, section Conventions. The default phase of 500 now shares both
edges with the core clock. Jitter moves only the rising edge, by an amount
taken from the core edge count, so the jittered strobes of a cycle rise
together. The unused PLL clock is parked after every switch in every run.

APB work was cut where a second access proved nothing more, and moved to 1N
mode where the mode did not matter, since a 1N edge covers 1.25 ns of APB
time against 0.909 ns. Register loads for MR mode are made before the switch
under 1N traffic, which is also the case that the specification asks software
to use. The register sweep, the rank table loads of ``rank_switch`` and the
lane status reads of ``clock_switch`` now run under traffic, where they cost
nothing extra. Examples: the apb_rst_n loop of ``reset_handshake`` checks each
write by the read that follows the next reset, and the core_rst_n loop reads
the register from the first cycle after the release instead of waiting 200
ns. STATUS is compared in the poll that waits for ready. The workload window
is 1,000 cycles of full-rate traffic (it was 1,600), which still gives exactly
1,000 words per kcycle each way.

CPU seconds, each run on one core of this machine, one after the other.
Before is the bench of commit 107312f and after the bench as it stands, both
built as ``make bench-verilator`` builds them. The machine carried other
work, so wall times were up to half as long again and are not given.

=================  ==========  ==========  =================  ==============
run                before (s)  after (s)   APB accesses       core edges
=================  ==========  ==========  =================  ==============
workload           2.72        1.46        5 / 5              2,748 / 1,852
latency_mr         5.01        1.31        29 / 17            2,941 / 1,461
latency_1n         3.85        1.55        25 / 14            1,950 / 1,134
lane_skew          5.07        1.33        14 / 13            1,454 / 1,251
one_channel        1.12        0.75        5 / 5              1,110 / 982
rank_switch        3.35        3.42        47 / 60            3,845 / 4,503
clock_switch       18.20       5.14        43 / 42            4,003 / 3,802
registers          7.57        5.25        127 / 83           10,744 / 5,854
prbs               7.65        5.70        113 / 108          9,550 / 8,020
resets             1.74        1.36        16 / 16            1,899 / 1,611
reset_handshake    7.27        3.80        72 / 53            8,013 / 4,613
holds              1.94        1.41        14 / 13            2,154 / 1,930
total              65.49       32.48
=================  ==========  ==========  =================  ==============

The sign-off's own bench check, which builds with its own options, gave
``rtl_simulation_s`` of 28.6 before and 17.7 after:

.. code-block:: text

   PASS  bench        42 of 42 items passed, 86 s
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_write_latency_cycles=12 bench_read_latency_cycles=14

Every run passes on Verilator and in the simulator, and ``reset_handshake``
passes from three random start states. The figures are unchanged, with write
and read at 1,000 words per kcycle and latency at 12 and 14 edges.

Mutants
-------

The first mutant run drew the survivors below. Each one now fails a run, as
checked with the mutated netlist of that draw before the rerun.

===  =======  ==================================================  ===============================================
no.  draw     change                                              test that now catches it
===  =======  ==================================================  ===============================================
3    all      lane 0 register slave: clear of DRAM_ERR_3 never    ``prbs``: DRAM injections at UI positions 0 to
              decoded                                             3 give every counter a count, and every counter
                                                                  of lane 0 is cleared and read again
8    all      lane 3 DRAM checker: bit 5 of its fill count        ``prbs``: each DRAM checker is switched on in
              inverted, so it judges from its second cycle        the write that moves it from the other
                                                                  channel's noise to PRBS
26   all      lane 1 PC1 write line: rank 1 delay read from       ``rank_switch``: 1N tables for ranks 1 and 3
              rank 0's table entry                                of the PC1 write line on every lane
96   control  lane 5 DRAM checker: history bit 22 taken from      ``prbs``: DRAM checkers on all lanes in 1N mode,
              the narrow path in 1N mode                          two counters read on each
100  control  lane 5 table: 1N rank 3 PC1 write delay cleared     ``rank_switch``, as for 26
              on every edge out of reset
101  control  lane 1 table: 1N rank 3 PC1 write shift written     ``rank_switch``: rank 3 is written before
              on every edge but its own                           rank 1, with other data
105  control  lane 0 DRAM checker: counter of UI 3 held at 0      ``prbs``, as for 3
106  control  lane 4 PC1 write line: burst shift taken when no    ``rank_switch``, as for 26
              burst starts
107  control  lane 7 DRAM checker: history bit 10 taken from      ``prbs``, as for 96
              the narrow path in 1N mode
===  =======  ==================================================  ===============================================

Two survivors are left, and no input that the specification allows reaches
them:

- 19: the scan-mode reset bypass of lane 5's rck1 FIFO has its port input
  stuck at 0. The bypass only passes the reset while ``scan_mode`` is high,
  which the functional modes never set.
- 108: the register file raises its acknowledge in the decode cycle of a lane
  access instead of after the lane answers. The answer is ready four core
  edges later, at most 5 ns, and the APB side sees the acknowledge through a
  two-flop synchronizer on the 10 ns APB clock, so it always samples the
  final answer.

The rerun of the top (``signoff run signoff/mrdb.toml --only mutants``) gave:

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivor 19 (all): rtl/cell_clock_mux2.sv:16: u_port5.core_rst_n stuck at 0 ...
   note: survivor 108 (control): rtl/top_registers.sv:127: u_registers.lane_window stuck at 0 ...

The lane is drawn on its own and tested where it stands as ``dut.u_lane0``.
Its first run gave 27 of 30 (bar 26) and 20 of 20, with three survivors:

- 30: bit 5 of the 1N rank 0 PC1 read delay is lost. No run used a PC1 read
  delay of 32 or more on lane 0, so ``clock_switch`` now gives lane 0 one of
  45 cycles in its 1N tables.
- 4: the clock pin of one write-line entry gate takes the inverted core
  clock, so the entry is written on the falling edge. Its data and enable
  come from registers that only change on the rising edge, so the entry holds
  the same value half a cycle early, and no port can show it.
- 6: the rck0 FIFO's strobe domain leaves reset as soon as the lane's reset
  input rises, without its synchronizer. That is up to two strobe edges
  early, which the centring absorbs, since it sets the read pointer from the
  pointer it sees. Only metastability, which a simulation does not model,
  tells the two apart.

===============  ============  ============  ======================================
run              all (bar 26)  control (14)  survivors
===============  ============  ============  ======================================
top, first run   26 of 30      13 of 20      3, 8, 19, 26, 96, 100, 101, 105, 106,
                                             107, 108
top, rerun       29 of 30      19 of 20      19, 108
lane, first run  27 of 30      20 of 20      4, 6, 30
lane, rerun      28 of 30      20 of 20      4, 6
===============  ============  ============  ======================================

A last run of the top after the change for survivor 30 gave the same 29 of
30 and 19 of 20, with the same two survivors.

Coverage
--------

Coverage at the top is the same before and after the changes: 760 of 764
lines (99.5%) and 309 of 313 branches (98.7%), against 90%. The four points
left are out of reach of any input that the specification allows:

=====================================  ================================================
point                                  why no run reaches it
=====================================  ================================================
``top_apb_bridge.sv:110``, default of  the state register has three bits for five
the state case                         states, and no transition leads to the other
                                       three
``top_registers.sv:150``, default of   likewise
the state case
``top_apb_bridge.sv:93``, REFUSE       REFUSE is entered in the setup phase or during
without the access phase               the access phase, and APB puts the access phase
                                       in the cycle after the setup phase, so the
                                       completer never waits in REFUSE
``top_registers.sv:117``, WAIT_LOW     the core half enters WAIT_LOW only through a
with the request still high            reset, and in both cases the request is low
                                       before it leaves: apb_rst_n clears the APB
                                       half and holds the core half in reset until it
                                       ends, and core_rst_n makes the APB half drop the
                                       request within an APB cycle, while the core
                                       half stays in reset for 200 ns
=====================================  ================================================

The lane, covered through ``dut.u_lane0``, reaches 408 of 408 lines and 162
of 162 branches.

Not checked
-----------

The gate-level runs of the sign-off (gatesim) were not made in this work. The
known miss ``retrain_miss`` still passes, as it did before these changes,
because its phases do not yet move a strobe edge across a core edge.

Testbench runs for release 1.1 on the frozen RTL
================================================

Release 1.0 lists four cases that no testbench run checked: the falling
crossing edge in 1N mode, the read latency with a falling edge and a held read
(review item S1-19), a command at the edge that raises STATUS.ready, and the
clears of DISCARDS against their events. This record covers the checks that
we added for them, the PRBS cases of the ECO, the mutant survivors that the
earlier records argue to be equivalent, and the run of the whole bench on
the frozen RTL. The testbench change is the patch ``eco/tb.patch``, and it
was run on the frozen RTL before the RTL patch existed in the repository.

The sign-off takes twelve runs at most and all twelve are in use, so every
new case sits inside an existing run.

New checks
----------

``latency_1n`` now ends with the falling edge in 1N mode. After reset every
FIFO crosses on the rising edge, so software writes EDGE_1N and re-centres
(0x2 to CLK_CTRL), as *MRDB core interface*, section Resets, says. We write
EDGE_1N on lanes 0 to 3 as software picks it from the phases (falling within
a quarter period of the rising decision point). With the run's phases of
110, 390, 610 and 890 per mille this gives every FIFO kind one falling edge
that labels its strobe one edge late (890) and one that does not (110).
Lanes 4 to 7 stay on the rising edge. The run then checks the held edges in
LANE_STATUS, sends single bursts at zero alignment and mixed traffic on all
ranks, with a host deskew of their own on lanes 0 and 3, and checks every
port word for word.

``latency_mr`` ends in the same way in MR mode, then sends 16 pairs of reads
one edge apart, so that the second read of each pair is held one cycle. The
channel order swaps from pair to pair, so both read FIFOs carry held reads
with and without the late label.

The command at the edge that sets ready is checked by a command on every
edge through the re-centrings above and through a core reset. The pattern
(W0 R0 in 1N mode, W0 R0 W1 R1 in MR mode) is legal wherever the refusal
ends, so the first enable on a port gives the first command carried out.
Every later command must show its enables in full, and DISCARDS must hold
exactly the commands refused before it. The bench cannot see the edge that
sets STATUS.ready, so the acceptance boundary stands for it. ``reset_handshake``
does this twice from the same phase of the 1N clock. The first reset finds
the boundary, and after the second one the core must accept from the same
edge again. There the commands from that edge on are booked and checked word
for word, and the count covers exactly the commands after the first three
edges of the release.

The clear of DISCARDS is written while the commands of the MR re-centring
are refused, so it meets a discard whatever edge it lands on. That edge is
not seen at the ports, and a clear that wins at edge X gives the same count
as one at edge X + 1 that loses and counts the discard. So the check is a
bound. The count must hold every command sampled after the APB access ended
and none sampled before it started. A clear that lost against a discard
keeps the 9 commands before the access, which the bound excludes.

``resets`` now reads a lane register while the core is released in scan
mode (see the survivors below).

=====================================  =========================================================
case                                   result on the frozen RTL
=====================================  =========================================================
falling edge, 1N mode                  pass; port latency 13 write, 15 read (12 and 14 on the
                                       lanes without a late label)
held read with the falling edge, MR    pass; port latency 16 for a held read on a late label,
                                       15 for a held read without one, 14 or 15 for a read
                                       that is not held
command at the ready edge, 1N          pass; refused from edge 1425 to 1526, first carried
re-centring                            out at 1527, DISCARDS 102
command at the ready edge, reset       pass; released after edge 4766, first accepted 4805,
                                       DISCARDS 35 (commands 4770 to 4804); the second reset
                                       repeats this 360 edges later
clear of DISCARDS under discards, MR   pass; written between edges 1872 and 1948, refused
re-centring                            1863 to 1952, DISCARDS 47 (bound 4 to 81)
lane register read in scan mode        pass
=====================================  =========================================================

Port latency here is counted as the requirements count it, from the core edge
before the strobe edge that samples UI 0. The ports are checked at the
booked edges, and the strobe model places each pulse, so the figure follows
from both. The latency figures of sign-off (12 and 14) count from the strobe
cycle labels and are unchanged. The 16 edges of a held read on a late label
meet the limit of 16 exactly.

None of the new checks fails on the frozen RTL, so they show no further miss
of release 1.0. Each was seen failing on an RTL copy with one fault, made
outside the repository, in Verilator:

========================================  ================  ===========================================================
fault in the copy                         run               first error
========================================  ================  ===========================================================
EDGE_1N ignored (rising edge in 1N mode)  latency_1n        edge 1654 pc0_wdata lane 3 = 78, expected d8 (UIs in ff)
EDGE_MR ignored                           latency_mr        edge 2103 host_rdata lane 2 = ab, expected b2 in bits ff
a clear of DISCARDS loses to a discard    latency_mr        DISCARDS 90 after a clear written between edges 1872 and
                                                            1948, with commands refused from 1863 to 1952; expected
                                                            4 to 81
acceptance one edge after ready, count    reset_handshake,  reset 1: DISCARDS 35, expected 36 for the commands after
on time (the ready-edge command is lost)  latency_1n        edge 4766 + 3 up to the first accepted at 4806
acceptance on time, count one edge late   reset_handshake,  reset 1: DISCARDS 36, expected 35 ...
(the ready-edge command is also counted)  latency_1n
acknowledge raised at the decode of a     resets            register 700 reads 4d524442, expected 00000325
lane access (top survivor 108)
========================================  ================  ===========================================================

PRBS cases
----------

The ``prbs`` run now drives the lanes' input ports itself, UI by UI, beside
the generators' traffic. A reference checker in the bench counts, for each
UI it drives, e[n] or a run of 31 zeros, from the time the lane's checker has
certainly filled, so every count that it predicts is exact. Each case runs
on the host checker and the DRAM checker, in 1N mode (W = 8, PC1) and MR
mode (W = 4, PC0), and every position counter is read over APB and compared.

- Lane 0, rules that release 1.0 already had: the run of 30 zeros at every
  alignment (by restarting the sequence, whose jumps the reference counts
  too), a line held at 1, a 0 flipped to 1 and a 1 flipped to 0.
- Lanes 2 and 6, the run of 30 zeros at every alignment as on lane 0. This
  came after the top's whole ECO run of release 1.1, where the zero-run test
  of lane 6's host checker with its received bits held as zero survived as
  a mutant, since the run of 30 zeros was driven on lane 0 alone (see run
  record *Release 1.1*).
- Lane 5, the new rule: a line held at 0, and the two 1-to-0 flips beside the
  run of 30 zeros, which leave 58 zeros (30 errors) and 33 zeros (5 errors).
- Checkers switched on mid-stream at random phases, and again after the
  switch, and one quiet counter per lane cleared at a different position and
  cycle in each mode.
- Lane 7 held at 1 in 1N mode, so that every counter counts on every edge,
  with a clear of DRAM_ERR_3 and of HOST_ERR_6: the clear must win, so the
  count read back is the edges between the two APB starts less one. A copy
  of the RTL in which the error wins failed it (``lane 7 DRAM_ERR_3 reads
  80 ... expected 79``).

On the frozen RTL the ``prbs`` run fails on lane 5 alone, 19 errors, with
the other eleven runs passing (Verilator; the simulator gave the same 19 on
the first version of the patch). The patch as committed, with lanes 2 and 6
added, gave:

.. code-block:: text

   ERROR 6817.300 ns: lane 5 DRAM_ERR_0 reads 10, expected 16 (held at 0, 1-to-0 flips beside the run of 30 zeros)
   ERROR 7377.300 ns: lane 5 DRAM_ERR_7 reads 6, expected 11 (held at 0, 1-to-0 flips beside the run of 30 zeros)
   ERROR 14677.300 ns: lane 5 HOST_ERR_0 reads 8, expected 17 (held at 0, 1-to-0 flips beside the run of 30 zeros)
   ERROR 15557.300 ns: lane 5 HOST_ERR_7 reads 7, expected 20 (held at 0, 1-to-0 flips beside the run of 30 zeros)
   checks 362832, APB accesses 214, core edges 16375, errors 19

With the RTL patch applied, all twelve runs pass, and the lane's mutant
check gave 28 of 30 and 20 of 20. The mutant that holds the run test at 1
is caught by ``prbs``. The bench leaves out the exact first judged UI (it
cannot place the edge that switches a checker on), a checker switched on
before its far generator, a generator switched on with its first UI
inverted under a checker already judging (review item P-2), and the lane
edge timing of a counter and its read (P-3).

Run time
--------

CPU seconds of each run on this machine, which carried other work. The make
columns are the bench of commit ae18115 and the new one, each built as ``make
bench-verilator`` builds it and run one after the other. The sign-off columns
are the Verilator figures of sign-off's lane bench check, from two runs half
an hour apart, the second under more load, so runs that did not change
differ by up to a fifth.

=================  ============  ============  ================  ===============
run                make before   make after    sign-off before   sign-off after
=================  ============  ============  ================  ===============
workload           1.49          1.54          0.88              0.89
latency_mr         1.39          2.70          0.87              2.13
latency_1n         1.68          3.18          0.87              2.09
lane_skew          3.00          3.02          1.48              1.65
one_channel        0.84          0.86          0.40              0.48
rank_switch        3.65          3.80          1.94              2.46
clock_switch       8.94          8.35          3.78              3.78
registers          5.80          5.79          2.95              3.50
prbs               6.17          6.42          3.31              3.55
resets             2.91          3.17          1.26              1.47
reset_handshake    4.22          4.93          1.91              2.42
holds              1.55          1.63          0.86              0.95
total              41.64         45.39         20.5              25.4
=================  ============  ============  ================  ===============

Sign-off gives ``rtl_simulation_s`` 25.4 at the lane and 24.6 at the top,
against 20.5 before, within its 40 s. A repeat on the committed bench under
heavier load gave 31.4 and 25.3. The build of ``make bench-verilator``
is about twice as slow and was over 40 s already before these checks, on
this machine under load (the record *Testbench at alignment depth 96* gave
32.5 s). Most of the new time is APB accesses, about 90 ns each. We write
EDGE on four lanes and read LANE_STATUS on two for that reason, and read the
registers after a re-centring while the next traffic runs.

Mutant survivors
----------------

Lane survivor 5 releases the rck0 strobe domain straight from the lane's
core reset, without its synchronizer. It is not equivalent. Without the
synchronizer the release can come within the recovery window of rck0, so
that the write pointer's flops leave reset on different strobe edges. The
pointer and its Gray copy then disagree for a cycle and the Gray code can
jump two bits. No run can show this, and we found no model that would. The
flops that the mutant exposes are ordinary flops of the strobe domain, not
the kit flop of the synchronizers (DFFASRHQNx1_ASAP7_75t_R, which is used by
synchronizers alone), so a sign-off ``[sim]`` model of that cell leaves the
mutant's path ideal. A model that settles some sampled changes a cycle late
only delays the correct design's release by a strobe cycle. The centring
absorbs that, as it absorbs the mutant's release two cycles early, and the
specification gives the time of ready after a reset no bound. The same model
on the pointer synchronizers would break the correct design, whose strobes
are kept 10% of a period from the decision points so that those flops never
see a late change. The survivor stays as a weakness that no run covers. (Release 2.1 kills it
in the run ``resets``, run record *Strobe reset test*.) The
reset crossing check of sign-off (scheme reset into ``u_fifo_*.u_reset_sync``)
is what stands against it.

Lane survivor 4 writes PC0 write-line entry 61 on the falling core edge
before its rising one. The argument that this is equivalent rests on three
things. Every input of the entry (rotated word, shift and write enable) comes
from a rising-edge register of the core clock, so it is stable from one
rising edge to the next. Nothing reads an entry between the falling edge and
the next rising one. A cycle delay just below ALIGN_DEPTH, above the 92 that
the specification allows, makes the line read an entry on the rising edge
that writes it. That read sees the entry's valid bit still clear, because
the bit is clocked on the rising edge in both designs.
The argument would be wrong if a port or a latch fed the entry directly, if a
reader sampled the line on the falling edge, or if the valid bit moved onto
the gated clock. The earlier probe at delays up to 127 agrees with it.

Top survivor 6 drops the clear of the switch's request flag (``asked_q``)
when a centring ends. The argument rests on every entry into the centring
state coming either from reset, which clears the flag, or from a drain that
a start in the running state began, which writes the flag first. It would be
wrong if a new path led into the centring state without a start, for
example a re-centring that skips the drain. The state has four values in two
bits, so the default arm cannot be reached either.

Top survivor 108 raises the bridge's acknowledge at the decode of a lane
access, four core edges before the lane's answer is in the response
register. The record *Testbench at alignment depth 96* argues that the APB
side always samples the answer, because it sees the acknowledge two APB
edges later, at least 20 ns, and four core edges take 5 ns at most. That
rests on the core clock being several times faster than the APB clock and on
any pause of the core clock being short. Neither holds with the core released
in scan mode, where both clocks are ``scan_clk``. The APB side then takes the
response register at the third scan edge, a cycle before the lane's answer,
and returns the previous access's data. ``resets`` now writes HOST_1N of lane
3 in scan mode, reads ID and then reads HOST_1N back. The fault above shows
that this catches the survivor, and the correct design passes. The pause of
the core clock at a switch (at most 3.8 ns in ``clock_switch``) still fits
the functional case.

Sign-off's mutant checks on the new bench, each into its own output folder
(``signoff run ... --only mutants``), gave:

.. code-block:: text

   lane  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   lane  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   lane  note: survivor 4 (all): rtl/cell_clock_gate.sv:9: ... at pin CLK of u_pc0_write.g_entry[61].u_gate.u_icg
   lane  note: survivor 5 (all): rtl/cell_clock_mux2.sv:16: ... at pin B2 of u_fifo_rck0.u_reset_sync.u_bypass.u_mux
   top   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   top   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   top   note: survivor 6 (all): rtl/top_switch.sv:102: the arm 'CENTRE: begin' is never taken, in the logic of u_switch.asked_q

Mutant 108 is now caught by ``resets``. The lane check took 278 s and the
top's 601 s, with four cores.

=================  ============  ============  ============  ============
draw               lane before   lane after    top before    top after
=================  ============  ============  ============  ============
all (bar 26)       28 of 30      28 of 30      29 of 30      29 of 30
control (bar 14)   20 of 20      20 of 20      19 of 20      20 of 20
=================  ============  ============  ============  ============

Not checked
-----------

The gate-level runs of sign-off (gatesim) were not made, since no netlist was
built here. The ready-edge check after a reset repeats the first reset edge
by edge, which holds in RTL and in a netlist without delays. The bench does
not see the edge that sets STATUS.ready itself, only the first command
accepted, and it does not pin the edge at which the DISCARDS clear lands. A
ready edge after a clock switch is not checked on its own, because the
strobes change rate at a time that the bench chooses and the refusal then
ends late. The PRBS error counters against their clears belong to the PRBS
change. Coverage was not measured again.

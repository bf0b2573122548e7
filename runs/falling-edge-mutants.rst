Falling-edge mutants
====================

Sign-off's mutant runs on the release RTL left three survivors in the lane's
draw and four in the top's. Two of the top's are the lane's falling-edge
survivors drawn again in lane 5. None of the twelve sign-off runs used a
falling crossing edge, read a half bit in PHASE or released the core in scan
mode, so nothing in them could tell these mutants from the design. This
record covers the testbench changes that followed. The RTL was not changed.

Survivors
---------

The first runs were ``signoff run signoff/mrdb_lane.toml --only
lock,design,bench,mutants,coverage`` and the same for ``signoff/mrdb.toml``,
each with its own output folder:

.. code-block:: text

   lane  all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   lane  note: survivor 4 (all): rtl/cell_clock_gate.sv:9: u_fifo_hwck.g_sync[0].u_sync.clk inverted at pin CLK of u_pc0_write.g_entry[61].u_gate.u_icg
   lane  note: survivor 5 (all): rtl/cell_clock_mux2.sv:16: u_fifo_hwck.u_reset_sync.u_bypass.sel stuck at 1 at pin B2 of u_fifo_rck0.u_reset_sync.u_bypass.u_mux
   lane  note: survivor 12 (all): rtl/cell_sync_falling.sv:22: u_fifo_rck1.u_sync_falling.clk_n inverted at pin CLK of u_fifo_rck1.u_sync_falling.u_stage
   top   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   top   note: survivor 19 (all): rtl/cell_clock_mux2.sv:16: u_port5.core_rst_n stuck at 0 at pin B1 of u_lane5.u_fifo_rck1.u_reset_sync.u_bypass.u_mux
   top   note: survivor 20 (all): rtl/cell_sync_falling.sv:14: u_lane0.u_fifo_hwck.g_sync[0].u_sync.clk inverted at pin A of u_lane5.u_fifo_rck1.u_sync_falling.u_clock_inverter

The report names a changed net by any of its names. In lane survivor 4 the
net is the lane's core clock, and the change sits at the clock pin of the
gate of PC0 write-line entry 61, not in a FIFO synchronizer. In top survivor
20 it is the same clock at the input of the falling stage's inverter.

===========  ====================================================  ==============================
mutant       change                                                now
===========  ====================================================  ==============================
lane 12,     the rck1 FIFO's falling first stage is clocked on     caught by ``lane_skew``
top 20       the rising edge (all lanes, or lane 5)
top 19       lane 5 rck1 FIFO: the scan bypass of the strobe-side  caught by ``resets``
             reset passes 0, so that domain never leaves reset in
             scan mode
lane 5       rck0 FIFO: the bypass select is stuck at 1, so the    equivalent, see below
             strobe side leaves reset without its synchronizer
lane 4       PC0 write-line entry 61 is written on the falling     equivalent, see below
             core edge
===========  ====================================================  ==============================

Testbench changes
-----------------

``lane_skew`` now writes EDGE_MR of every lane before the switch, choosing
the falling edge for each strobe within a quarter period of the rising
decision point, as *MRDB core interface*, section Choosing the crossing edge,
tells software to. With its eight paired phases that gives twelve falling
FIFOs: hwck on lanes 0, 2, 5 and 7, rck0 on 0, 1, 2 and 7, and rck1 on 3, 4,
5 and 6. Six of these strobes rise in the high phase of the core clock and
six in the low one, so the label step of the falling edge is both taken and
not taken. The
traffic is checked word for word as before, and the half bit of every FIFO
in PHASE is read under that traffic and compared with its phase.

``resets`` now releases the core once with ``scan_mode`` high. Scan mode is
set inside a core reset and the APB side is reset after the clock change, as
the specification asks. With the synchronizers bypassed and every clock root
on ``scan_clk``, each FIFO's strobe runs at the core rate, so every FIFO must
centre and STATUS.ready must follow. Scan mode is then cleared inside a
second core reset and both resets follow, as before.

``registers`` now leaves two of lane 0's FIFOs off after the lost strobe
cycles (hwck 17 cycles, one entry off, and rck1 18 cycles, two entries off)
and checks the rows of the table of clears against their events: a written
1 leaves hwck's near flag and rck1's slip flag set, and STATUS.slip stays set
while the lane flag is. Seven more hwck cycles and six more rck1 cycles bring
both FIFOs back, and every flag then clears. The run also reads and writes
EDGE_1N, which no run did.

Each change was seen failing once on RTL copies with the fault put in by hand
(outside the repository), in Verilator:

==========================================  ============  ========================================================
fault in the copy                           run           first error
==========================================  ============  ========================================================
falling stage clocked on the rising edge,   lane_skew     edge 1715 host_rdata lane 5 = 18, expected 80 in bits ff
rck1 of lane 5 (top 20)
the same in every lane (lane 12)            lane_skew     the same, and rck1 data wrong on lanes 3 and 5; PHASE of
                                                          lanes 1, 3, 5 and 7 reads 707, expected 3 in bits 7
bypass port input at 0, rck1 of lane 5      resets        STATUS.ready not set within 4000 ns (STATUS 00000000)
(top 19)
slip flag set only on the first off edge    registers     register 40c reads 00000027, expected 00000060 under
                                                          mask 00000070 (the old run passes)
==========================================  ============  ========================================================

Equivalent survivors
--------------------

Lane 4 moves the write of one alignment entry from the rising core edge to
the falling edge before it. The entry's enable and data come from registers
and from the top's SRAM word, which change only at rising edges, so it
stores the same value half a cycle early. It is read no earlier than the
rising edge after its write. A probe run in an RTL copy (forty PC0 writes of
rank 0 in MR mode, lane 0 traced) gave the same ports with and without the
fault at write delays of 90, 92 to 97, 100, 110 and 127, that is up to the
largest value the field holds and beyond the 92 that the specification
allows. The only other way in is ``scan_en``, which clocks every entry in
shift mode, and the entries are unreadable until both resets after scan use.

Lane 5 releases the rck0 strobe domain at the core reset's release instead
of two strobe edges later. In scan mode the bypass already does this, so the
two differ only at a functional release. The write pointer then starts up to
two entries earlier, but the FIFO centres by setting its read pointer from the
pointer it sees, so every strobe cycle keeps its label. A centring window can
end good one window earlier only where the strobe starts near a window's end,
and the specification gives the time of ready after a reset no bound, so no
run can fail it without failing a correct design. Only metastability, which
simulation does not model, tells the two apart.

Top 6 drops the clear of the switch's request flag when a centring ends. That
flag is read only at that moment, and every start of a drain writes it first,
so the stale value is never read. Top 108 is the survivor of run
`bench-depth-96 <bench-depth-96.rst>`_ and stands as argued there.

Results
-------

.. code-block:: text

   lane  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   lane  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   top   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   top   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   top   note: survivor 6 (all): rtl/top_switch.sv:102: the arm 'CENTRE: begin' is never taken, in the logic of u_switch.asked_q (Yosys's $pmux, pin S, bit 1 of 2)
   top   note: survivor 108 (control): rtl/top_registers.sv:130: u_registers.lane_window stuck at 0 as the condition of 'if (lane_window) begin', in the logic of u_registers.acknowledge

=====================  ============  ============  ============  ============
figure                 lane before   lane after    top before    top after
=====================  ============  ============  ============  ============
mutants, all           27 of 30      28 of 30      27 of 30      29 of 30
mutants, control       20 of 20      20 of 20      19 of 20      19 of 20
line coverage          98.2%         100%          98.6%         99.5%
branch coverage        97.3%         100%          97.4%         98.8%
mutants check time     326 s         313 s         711 s         670 s
=====================  ============  ============  ============  ============

Sign-off's bench passes at both levels, and lock, design and coverage pass.
``make bench`` passes all twelve runs in the simulator, ``make
bench-verilator`` in Verilator, ``make bench-directed`` both directed runs in
both, and ``make bench-random-start`` its three starts.

Run time
--------

CPU time of sign-off's Verilator build of the bench, best of six runs:

=============  ========  ========
run            before    after
=============  ========  ========
lane_skew      0.63 s    1.31 s
registers      2.35 s    2.74 s
resets         0.89 s    1.18 s
=============  ========  ========

The other runs are unchanged. All twelve took 18.5 to 21 s of CPU before,
depending on the load of the machine, and take about 1.3 s more now, against
the aim of 40 s. Most of the extra time in ``lane_skew`` is its EDGE_MR writes
and PHASE reads, about 90 ns each. The mutant checks took less
time than before, because fewer mutants survive all twelve runs.

Not checked
-----------

No sign-off run uses the falling edge in 1N mode, which needs an EDGE_1N
write and a re-centring after reset, and the latency run with the falling
edge and a held read is still missing. Of the requests that meet, a command
at the edge that sets STATUS.ready and the clears of DISCARDS and the PRBS
counters against their events are not checked, because the bench cannot
place the core edge at which an APB write lands. The gate-level runs were
not repeated.

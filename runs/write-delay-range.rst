Write cycle delays out of range
===============================

Each lane table gives a rank a write cycle delay from 0 to ALIGN_DEPTH - 4,
which is 92 at the depth of 96. A larger value gives undefined data for that
rank and nothing else (interface, Lane tables). In release 2.2's RTL the write
line puts a burst's first entry at the line pointer plus the delay, folded
into the line's depth, so a delay of 96 or more lands on entries that belong
to bursts of other ranks. Release 2.3's RTL patch gives such a burst an
address past the last entry, and it writes nothing. This record covers the
bench run that shows the fault and its mend, ``write_delay_range``, which
release 2.3's bench patch (``eco/release-2.3/tb.patch``) adds.

The run
-------

Each case loads an out-of-range write delay for one rank on some lanes of one
channel, writes that rank once at edge c and writes another rank beside it.
WL is 8, its reset value, in both modes. The other rank's delays place its
bursts at the cycle where the out-of-range burst would start with its delay
taken modulo 96, or one or two cycles after it where the other rank is
written last, so that it does not cover that burst exactly. The out-of-range
burst carries all ones and the other rank 0x5BA4, which has a zero in every
group of four UIs.

=====================  =========  ======================================  ==================================
case                   port       out-of-range rank: lanes, delays,       other rank: delays, shift,
                                  shift                                   commands
=====================  =========  ======================================  ==================================
1N delay 96            1N, PC1    rank 3: lane 3, 96, 4 (entry 0x460)     rank 0: 0, 0, c + 2
1N delays 100, 120     1N, PC0    rank 1: lanes 1 and 5, 100 and 120, 2   rank 2: 6 and 26, 3, c - 2
1N delay 92            1N, PC1    rank 3: lanes 3 and 6, 92, 4            rank 0: 0, 4, c + 2 and c + 94
1N delay 93            1N, PC1    rank 3: lanes 3 and 6, 93, 4            rank 0: 0, 4, c + 2, c + 91, c + 95
MR delays 99 to 127    MR, PC0    rank 3: lanes 0, 6, 7, 99, 110, 127, 2  rank 0: 0, 11, 28, 0, c + 4
MR delays 96, 105      MR, PC1    rank 2: lanes 2 and 4, 96 and 105, 1    rank 1: 4 and 13, 2, c - 4
MR delay 92            MR, PC1    rank 3: lane 5, 92, 3                   rank 0: 0, 3, c + 4 and c + 96
MR delay 93            MR, PC1    rank 3: lane 5, 93, 3                   rank 0: 0, 3, c + 4, c + 89, c + 97
=====================  =========  ======================================  ==================================

Every command keeps the Spacing rule by the positions of the timing
formulas. In the first case rank 0's burst starts at the PC port at edge
c + 22 and rank 3's at c + 116. At delay 92 the second rank 0 burst starts
exactly 16 UIs after rank 3's, so the lane merges the two in one cycle, and
both are checked exactly. At 93 rank 0's bursts end right before and start
right after the place of rank 3's. Lanes with both delays at 0 carry both
bursts at their formula positions and are checked whole, so every case also
checks other lanes of the same channel exactly.

The bench books no PC port UIs for a lane whose write delay is out of range,
and judges that lane, from the command until that burst's formula end, only
in cycles where UIs of other bursts are booked: those UIs exactly and the
enable high. The bench's check of its own commands against the Spacing rule
used to take the two bursts in command order, and refused the first case,
where rank 0 is commanded after rank 3 but starts 94 edges ahead of it. It
now takes them in the order in which they start, as the rule is written. A
scratch copy with the second rank 0 command of the delay 92 case one edge
early is refused:

.. code-block:: text

   ERROR 1861.567 ns: bench: PC1 writes at edges 1493 and 1586 overlap at the PC port on lane 3 (UI 0 at 12684 and 12692)

Results
-------

The run was made in the simulator with seed 1 (``apb_clk`` first rise at
4463 ps), on release 2.3's sources from ``make eco23-sources`` and on a
scratch copy that puts release 2.2's RTL (``build/eco22/src/rtl``) under the
same bench.

=============  ================  ================  ==============
RTL            0.833 ns          0.909 ns          time (each)
=============  ================  ================  ==============
release 2.2    FAIL, 18 errors   FAIL, 18 errors   5 to 6 s
release 2.3    PASS              PASS              4 to 5 s
=============  ================  ================  ==============

Release 2.2 fails in four cases, on every lane that carries a delay of 96
or more, which makes all eight lanes. Both periods give the same first
error, in the first case (rank 3 written at edge 365, so edge 387 is c + 22).
The last four UIs of rank 3's burst, all ones, come out in bits 3:0 of rank
0's first cycle. Lines at 0.909 ns:

.. code-block:: text

   1N delay 96: PC1 rank 3 written at edge 365, rank 0 at 367
   ERROR 484.067 ns: edge 387 pc1_wdata lane 3 = af, expected a4 (UIs in ff)
   1N delays 100 and 120 after rank 2: PC0 rank 1 written at edge 855, rank 2 at 853
   ERROR 1099.067 ns: edge 879 pc0_wdata lane 1 = fc, expected 20 (UIs in f8)
   ERROR 1100.317 ns: edge 880 pc0_wdata lane 1 = ff, expected dd (UIs in ff)
   MR delays 99 to 127: PC0 rank 3 written at edge 3323, rank 0 at 3327
   ERROR 3945.970 ns: edge 3347 pc0_wdata lane 0 = 07, expected 04 (UIs in 0f)
   ERROR 3971.422 ns: edge 3375 pc0_wdata lane 7 = 07, expected 04 (UIs in 0f)
   MR delays 96 and 105 after rank 1: PC1 rank 2 written at edge 4329, rank 1 at 4325
   ERROR 4856.788 ns: edge 4349 pc1_wdata lane 2 = 0e, expected 00 (UIs in 0c)
   checks 131662, APB accesses 61, core edges 5693, errors 18
   first error: edge 387 pc1_wdata lane 3 = af, expected a4 (UIs in ff)
   BENCH FAIL

Where the out-of-range rank is written last (cases 2 and 6) it replaces the
other rank's UIs over whole cycles. Where it is written first, only its tail
shows, in the other rank's first cycle. The first version of the MR case had
rank 0 at delays 10 and 27 on lanes 6 and 7, exactly on the folded start of
rank 3's burst, and rank 0, written later, then hid it, so only lane 0
failed there. The delays are now 11 and 28. The cases at 92 and 93 pass on
both RTLs.

Release 2.3 passes at both periods:

.. code-block:: text

   MR delay 93: PC1 rank 3 written at edge 5414, rank 0 at 5418 5503 5511
   checks 131662, APB accesses 61, core edges 5693, errors 0
   BENCH PASS

``make bench-eco23-directed`` runs it in the simulator with the live-switch
runs and ``reset_strobes`` at both MR periods, and CI's step
``ci-bench-directed`` calls that target. In Verilator it takes about 4 s a
period, and it passed all 110 of its simulations in the run record
*Testbench sweep of release 2.3* (eleven periods, ten ``apb_clk`` phases).

Not run
-------

Sign-off's bench, mutant and coverage checks with release 2.3's bench, since
sign-off takes twelve runs and this one is outside them. The lane at
ALIGN_DEPTH 48, since the bench runs the RTL at its default of 96. Delays of
94 and 95, out-of-range read delays (the read line only reads its entries),
netlist simulation, and Verilator on release 2.2's RTL.

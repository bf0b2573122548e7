Release 2.1
===========

Run ``release-2.1`` is one ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit e39b006, with ``build/`` an empty cache folder.
It rebuilt releases 1.0, 1.1 and 2.0 at both levels from synthesis to GDS,
ran ``signoff run --release`` on all eight configurations with the mended
testbench, and ran the project's checks on the three layouts. It took
134.0 min (wall clock) on 15 cores. CI on a fresh clone of the same commit
and ``make bench-sweep`` ran beside it, so the machine's load stood between
15 and 46 for most of the run, against 80.5 min for run ``release-2.0`` on a
quiet machine. ``make handoff``, ``make handoff-2.0``, ``make handoff-1.1``
and ``make handoff-1.0`` then built the four releases' views from the same
build folder in 17 to 29 s each, at commit 8b192e0, whose changes after
e39b006 touch no flow, constraint or view rule.

Verdicts
--------

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release, commit e39b006
   SIGNOFF PASS mrdb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mrdb: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS mrdb_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrdb_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS mrdb_lane_9600: 29 passed; not applicable: macros, antenna, levels, goals, faults
   SIGNOFF PASS mrdb_lane_release2: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mrdb_9600: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS mrdb_release2: 32 passed; not applicable: antenna, faults
   sign-off: 0 of 17 steps failed

Against run ``release-2.0``, the grade's two configurations now pass their
bench, gate-level, coverage and mutant checks at 0.833 ns, and with them
the top's levels check, so release 2.0's layout is signed off at 1.2 GHz.
``tb/pending`` holds no sign-off row.

Layouts
-------

Nothing in the layout changed. The final DEF and netlists of every level of
all three releases, and the synthesized netlists, are equal byte for byte to
run ``release-2.0``'s, and so are the GDS files once their BGNLIB and BGNSTR
dates are zeroed. The hand-off views of releases 2.1 and 2.0 equal those
that ``make handoff`` built from run ``release-2.0``, and those of 1.1 and
1.0 equal theirs, apart from the GDS dates and the SPEF ``*DATE`` line. The
routed top of this run is the picture ``mrdb_9600_routed.png`` byte for
byte.

Figures
-------

Timing, area, IR and DRC read as in run ``release-2.0``, since the
databases are the same. The bench figures follow the mended testbench.

==========================  ==============  ==============  ==============  ==============
figure                      lane 1.1        lane 2.0        top 1.1         top 2.0
==========================  ==============  ==============  ==============  ==============
setup slack, SS, 1.2 GHz    --              +7.2 ps         --              +37.1 ps
setup slack, SS, 1.1 GHz    +40.2 ps        +31.8 ps        +29.7 ps        +109.6 ps
hold slack                  +8.2 ps         +8.3 ps         +13.7 ps        +13.9 ps
power, MR, TT, 1.2 GHz      --              7.80 mW         --              97.21 mW
power, MR, TT, 1.1 GHz      8.42 mW         7.32 mW         99.32 mW        90.51 mW
static IR drop, worse rail  0.49%           0.40%           1.13%           1.17%
mutants, all / control      29/30, 20/20    29/30, 20/20    28/30, 20/20    29/30, 20/20 at 1.2 GHz,
                                                                            28/30, 20/20 at 1.1 GHz
bench runs, CPU time        32.8 s          36.0 s          34.5 s          37.8 s
==========================  ==============  ==============  ==============  ==============

Power moved by up to 0.2% against run ``release-2.0`` because the bench's
workload run now draws its ``apb_clk`` phase from the seed. Release 1.0's
top gave 28 of 30 and 19 of 20 mutants.

Mutants
-------

The lane caught 29 of 30 mutants at every level, one more than release
1.1's 28, since ``resets`` kills lane survivor 5 (run record *Strobe reset
test*). The one survivor is lane survivor 4, argued equivalent in run record
*Testbench runs for release 1.1 on the frozen RTL*.

The top at 0.909 ns caught 28 of 30 in ``mrdb``, ``mrdb_eco`` and
``mrdb_release2``, one fewer than release 1.1's 29, and 29 of 30 at
0.833 ns. The new survivor is mutant 26, the 1N synchronizer of the core
mux clocked on the inverted clock:

.. code-block:: text

   26,all,survived,,rtl/cell_clock_buffer.sv:7: u_core_mux.u_gate_1n.clk inverted at pin A of u_core_mux.u_sync_clock_1n.u_buf

``clock_switch`` caught it in release 2.0's bench. The mutant only shows
when the MR enable falls in the 1N clock's high phase, and ``apb_clk``'s
10 ns period is eight 1N periods, so every CLK_CTRL write of a run meets the
1N clock at nearly the same phase. With sign-off's seed the drawn phase and
the random traffic before the write put it in the low phase. The mutant fails
``clock_switch`` at ``apb_clk`` phases of 1.3, 5.0 and 7.777 ns and passes
at 1 ps and 2.5 ns. The bars (26 of 30) are met, and the miss against
release 1.1 stands in ``tb/pending``. After this run, ``clock_switch``
spreads its switches to 1N over the 1N period and catches the mutant (run
record *Core mux mutant at every APB phase*).

Project checks
--------------

``make -k CHECK_FROM=release2 checks-release2`` on the 2.0 layout passed
every check at both grades, and every bad input failed as it must: scan 168,
reset 139, switch 32 (415.7 ps at 1.2 GHz against 412.5, 453.7 ps at 1.1 GHz
against 450), flat timing 20 (MR setup +25.3 ps at SS at 1.2 GHz, +78.3 ps
at 1.1 GHz, hold +8.2 ps at FF), clocks 100, pulse 60 (SRAM pins 404.6 ps
at SS against 399.8 ps), cells 4, first stage 6, floorplan 66, and the new
SRAM clock lead at FF:

.. code-block:: text

   PASS  sram-lead-mr9600-FF: 8 SRAMs, worst lead 3.1 ps (u_sram_pc1_rd_a.u_macro over the mean of u_lane0), limit 70 ps
   FAIL  sram-lead-long-clock-FF: 8 SRAMs, worst lead 126.1 ps (u_sram_pc1_rd_a.u_macro over the mean of u_lane0), limit 70 ps

The second line is the check's bad input. Releases 1.0 and 1.1 passed their
checks as before.

Not checked here: the hand-off views in a chip-level run, and the mutants
of the top at other seeds.

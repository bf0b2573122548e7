Core mux duty cycle
===================

The routed top left a low phase of 440.6 ps at SS in MR mode, against
450 ps, because the core mux's fall came 13.87 ps after its rise
(``core_clk_mr``, late) and 14.28 ps after it from ``core_clk_1n`` (run
``checks-final``). The OR2 that joined the gated branches added 7.5 ps of it
and the ``AO22x1`` scan select, which drives the root buffer, 6.3 ps. The
top after its clock tree (run ``checks-top-cts``) gave the same within
0.8 ps at every corner and for both pins, and serves as "before" below. The rise and fall of one
cell seldom match, so we now let every stage be undone by the next one.

From each PLL pin the clock passes its clock gate and then four
``NAND2x2_ASAP7_75t_R`` stages: the branch stage (its second input is
``~scan_mode``), the join of both branches, the scan pick and the output
NAND, which keeps the name ``u_core_mux.u_scan_mux.u_mux`` with its pin
``Y``. A rising PLL edge thus falls, rises, falls and rises again, and the
slow edge of one stage meets the fast edge of the next. We tried x1, x1p5
and x2 mixes on a model of the path with the root buffer
(``BUFx16f_ASAP7_75t_L``, 2.255 fF at SS) as load, and every one stayed
within 2.3 ps. One drive throughout is simplest to keep matched, and x2
suits the root buffer.

The function is unchanged. ``clk_out`` is ``scan_clk`` when ``scan_mode`` is
high and the OR of the two gated branches otherwise, and a miter of the old
and new output paths over all inputs found no difference. The cells of the
output path grow from 0.22 to 0.87 um2.

The branch synchronizers ``u_sync_mr`` and ``u_sync_1n`` now hang on a
``BUFx2_ASAP7_75t_R`` of their own (``u_sync_clock_mr``, ``u_sync_clock_1n``),
so each PLL pin drives only its clock gate and that buffer, and no register
sits on a PLL pin without a buffer between. The synthesized netlist keeps all
the new cells as instantiated.

Timing
------

``make check-switch CHECK_FROM=synth`` times the synthesized top (the
synthesis of this change, with the routed lane) with the mux output loaded by
the root buffer's input and the wire loads that the routed top gave the
former mux (0.65 fF on the PLL pin, 0.15 fF inside the mux, 0.08 fF at the
output). The new mux is not placed, so its own wires are not known. The same
model on the former synthesized top gave the differences of the top after
its tree within 0.4 ps, and failed MR at SS and TT:

.. code-block:: text

   FAIL  mux-duty-mr-SS: core_clk_mr to mux output, fall minus rise 6.94 ps early, 13.61 ps late, shortest phase 440.89 ps (limit 450)
   PASS  mux-duty-mr-SS: core_clk_mr to mux output, fall minus rise -1.53 ps early, -1.54 ps late, shortest phase 452.96 ps (limit 450)
   PASS  mux-duty-1n-SS: core_clk_1n to mux output, fall minus rise 1.34 ps early, 2.16 ps late, shortest phase 622.84 ps (limit 450)

Fall minus rise at the mux output, early and late, in ps (limit 4.5 either
way). "Before" is the top after its clock tree with the OR2 and AO22 mux;
"after" is the synthesized top with this mux and the root buffer as load.

=============  ===============  ===============  ===============  ===============
corner         before, MR       before, 1N       after, MR        after, 1N
=============  ===============  ===============  ===============  ===============
SS             +7.50, +13.52    +8.26, +14.03    -1.53, -1.54     +1.34, +2.16
TT             +3.64, +7.61     +4.24, +8.05     -0.45, -0.15     +1.56, +2.61
FF             +1.36, +4.11     +1.87, +4.60     -0.18, +0.05     +1.66, +2.15
=============  ===============  ===============  ===============  ===============

Traced through the mux at SS, late, the difference swings stage by stage
and ends near zero:

====================================  =========  =========
pin                                   MR         1N
====================================  =========  =========
``u_gate_*.u_icg/CLK``                -0.32 ps   -0.32 ps
``u_gate_*.u_icg/GCLK``               -2.55 ps   -2.55 ps
``u_clock_or.u_branch*/Y``            +2.64 ps   +2.56 ps
``u_clock_or.u_join/Y``               -1.41 ps   +0.50 ps
``u_scan_mux.u_pick0/Y``              +2.53 ps   +5.95 ps
``u_scan_mux.u_mux/Y``                -1.54 ps   +2.16 ps
====================================  =========  =========

The clock gate now gives -2.2 ps against -0.3 ps before, because the x2
NAND input loads it more, and the branch stage takes it back. The 1N branch
enters the join on pin B, whose edges differ from those of pin A, so it ends
3.7 ps away from the MR branch. Both stay inside the limit.

Clock switch
------------

Both simulations write CLK_CTRL under traffic (1877 command slots, 773
cycles with an output enable high) and switch 1N to MR and back. Each
direction is judged with the differences of both PLL pins at each corner.

=============  ==========  ============  ============  ============  ============
simulation     direction   simulated     SS            TT            FF
=============  ==========  ============  ============  ============  ============
before (tree)  both        454.5, 454.5  440.5         446.8         450.0
RTL            1N to MR    454.5, 454.5  453.0, 452.3  454.1, 451.9  454.3, 452.4
RTL            MR to 1N    454.5, 454.5  453.0, 452.3  454.1, 451.9  454.3, 452.4
netlist        1N to MR    454.5, 454.5  453.0, 452.3  454.1, 451.9  454.3, 452.4
netlist        MR to 1N    454.5, 454.5  453.0, 452.3  454.1, 451.9  454.3, 452.4
=============  ==========  ============  ============  ============  ============

Phases are the shortest high and low phase in ps, simulated and then with the
differences from timing at each corner (limit 450). The run before the change
gave only its shortest phase. Both switches end ready
(STATUS 0000000d after 210.0 ns to MR, 0000000c after 130.0 ns back to 1N),
and the check passes 14 of 14 items. The netlist is the synthesized top,
with the routed lane under every lane instance.

Bench and mutants
-----------------

Sign-off's mutants on the new RTL caught 28 of 30 (bar 85%) and 19 of 20 in
control logic, but one new survivor sat in the mux:

.. code-block:: text

   survivor 24 (all): rtl/cell_clock_buffer.sv:7: u_core_mux.u_gate_1n.clk inverted at pin A of u_core_mux.u_sync_clock_1n.u_buf

A 1N synchronizer on the falling edge still hands over without a glitch.
When the MR enable falls in the 1N high phase, though, it opens the 1N gate
one period early, and no run looked at the length of the pause. The bench
now gives each change of ``host_rdata`` lane 7 to the PLL clock whose rising
edge it falls on, and where that clock changes it requires at least two
periods of the new clock between the two changes. In ``clock_switch`` the
pauses are at least 3.386, 3.376 and 1.908 ns (to MR, to 1N, to MR), and
with the mutant put in by hand the switch to 1N pauses 2.126 ns, which
fails against 2.5 ns. The same mutant put on the MR synchronizer is not
caught by this run, whose switches to MR then pause 2.477 and 1.902 ns,
above 1.818 ns. It shows only where the 1N enable falls in the MR high
phase, so it stays a weakness of the bench.

After the bench change the twelve sign-off runs pass in Verilator (34 s in
all) and in the simulator, sign-off's bench passes 42 of 42 items, and its
mutants catch 29 of 30 (96.7%, one more proved equivalent) and 19 of 20 in
control logic, with survivor 24 now caught by ``clock_switch``. The two
survivors that remain (19 and 108) are those of the run before this change.
Coverage passes with 99.5% of lines and 98.7% of branches, as before. On the
synthesized netlist sign-off's gate simulation passes all twelve runs from
three random starts and from all ones.

Not run or not judged
---------------------

- The new mux is not placed or routed. Its wires, and any resizing by the
  top's repair steps, are not in these figures. The top must be laid out
  again and ``make checks CHECK_FROM=final`` run on it.
- Sign-off's ``clocks`` check needs a layout with extraction, so its tree
  item is not run on this change. The early run does not judge it.
- ``check-scan`` and ``check-reset`` need stitched netlists and were not run.
- Sign-off's gate simulation of the final netlist, and its equivalence
  check, need the top laid out again.
- The bench judges only a lower bound on the pause, because lane 7's data
  does not change on every core edge. A synchronizer that opened the new
  gate one period late would pass.

Project checks
==============

Sign-off judges each level on its own. The checks here cover what it leaves
out: the scan chains, unknown values after reset, the clock switch, timing
and clock trees across the lane boundary, and the cell mix. ``make checks``
runs them all on the placed and stitched netlists, with parasitics estimated
from placement and ideal clocks for flat timing. ``make checks
CHECK_FROM=final`` runs them on the routed levels, with the netlist and the
parasitics that sign-off wrote for each corner (the flow's own final netlist
and SPEF where sign-off has not run yet). ``CHECK_LANE_DB`` and
``CHECK_TOP_DB`` point the placed run at another stage of either level, and
``CHECK_CLOCKS=propagated`` then times it with its trees, for example the top
after its clock tree with the routed lane. Every check prints one PASS or FAIL line per item and a
closing count, and its make target fails on any FAIL, on a run that ends
without its count, or on an input it could not read. Results go to
``build/checks/place`` or ``build/checks/final``.

The simulations use zero-delay cell models that ``flow/checks/cell_models.py``
writes from the kit's Liberty functions (the clock gate's model is written by
hand, since its state table is not a function), and the project's own SRAM
model. Timing runs link the top netlist with the lane netlist under all eight
lane instances and read the lane's parasitics once for each instance. With
trees, flat timing counts the port budgets from the mean clock arrival, as
sign-off does, and each of its sessions then takes up to a minute and a half.

Checks
------

==============  =====================================  ==================================  ==============================
target          reads                                  passes when                         does not cover
==============  =====================================  ==================================  ==============================
check-scan      both netlists                          each of the 168 chains shows the    capture, lockup timing and the
                                                       shifted pattern at its own          shift clock's tree, which
                                                       ``scan_out`` after exactly as many  sign-off times in the shift
                                                       cycles as the netlist trace finds   mode
                                                       flops, with the polarity of its
                                                       inversions, and no chain holds
                                                       more than 300 flops
check-reset     both netlists                          none of the 138 control signals     data outputs, and any state
                                                       below is unknown from 100 ns into   that does not reach a control
                                                       the reset until 1 us after          signal
                                                       STATUS.ready
check-switch    RTL, both netlists, and the mux's      every high and low phase of the     glitches that only cell delays
                rise and fall difference from          core clock at the mux output,       make, since the simulations
                timing at SS, TT and FF                corrected by that difference, is    have none
                                                       at least 450 ps, and both
                                                       switches reach STATUS.ready
check-flat      both netlists and their parasitics     WNS of setup and of hold is at      crosstalk and SI, and the
                in mr, 1n and shift at SS and FF       least 0 in every mode and corner    sign-off checks (slew, load,
                                                                                           port budgets)
check-clocks    the same, mr and 1n at SS and FF       core clock: insertion from          the shift tree, and the APB
                                                       ``u_core_mux/u_scan_mux/u_mux/Y``   clock
                                                       at most 600 ps and skew at most
                                                       100 ps over every flop and SRAM
                                                       clock pin; each strobe: insertion
                                                       from its port at most 350 ps and
                                                       skew at most 80 ps
check-cells     both DEFs                              SLVT cells are at most 25% of the   the placed utilization, which
                                                       cells of the lane, of the top and   is printed and not judged
                                                       of the die
check-top,      the placed DEFs and the flow's         outline, aspect, channels, pins,    (see the script)
check-lane      settings (``floorplan.py``)            macros, keep-outs, layers and
                                                       chains
check-first-    the lane netlist and its extraction,   bit 0 at its falling first stage    the 30 ps wire bound and the
stage           SS, FF and TT                          and each Gray bit at its rising     core clock at the stages
                                                       one differ by at most 15 ps, late
                                                       and early, at SS and FF
check-cases     bad inputs in tests/cases              the judges fail on them
==============  =====================================  ==================================  ==============================

The controls in the reset check are the top's ``host_rdata_en``,
``pc0_wdata_en``, ``pc1_wdata_en``, ``apb_pready`` and ``apb_pslverr``, and at
each lane's ports ``cfg_err``, ``fifo_ready``, ``fifo_slip``, the three
enables, and the top's controls into the lane (``cfg_sel``, ``cfg_write``,
``pc0_wr_valid``, ``pc1_wr_valid``, ``rd_valid``, ``recentre``, ``mode_mr``
and ``core_rst_n``).

Clock switch
------------

The bench resets the core in 1N mode, waits for STATUS.ready and then issues a
command in every fourth core cycle on both channels and in both directions,
with fresh data on every strobe, until the end. It writes CLK_CTRL to MR,
moves the strobes to the MR rate 60 ns later, waits for ready, runs 500 ns
and switches back the same way. The phases are kept in two windows, one up to
the write back to 1N and one after it, and each direction is judged on its
own window. Commands during a switch are discarded, as
the specification says, so the bursts in flight when CLK_CTRL is written are
the traffic that the switch sees.

The simulations have no cell delays, so a phase there is a whole number of
PLL half periods. Timing gives the rest. For each PLL pin and corner,
``mux_duty.tcl`` takes the fall arrival at the mux output less the rise
arrival less the half period, early and late. A positive difference lengthens
the high phase and shortens the low one, so the check takes the shortest
simulated high phase plus the smallest difference, and the shortest low phase
less the largest. The differences of both PLL pins are applied to every
phase, because a phase next to the switch can start on one PLL and end on the
other. For example, at 1.1 GHz a difference of -6 ps leaves a high
phase of 448.5 ps, which fails. ``mux_duty.tcl`` also judges the difference on
its own against the half period of its mode.

Before the clock tree is built the mux output drives every core clock pin
directly, so the insertion, skew and duty figures of a placed design are far
off their limits. They only mean something on the routed design.

The mux itself can be judged before layout. ``make check-switch
CHECK_FROM=synth`` runs both simulations on the synthesized top (with the
routed lane), and ``mux_duty.tcl`` then loads the mux output with the input
of the root buffer (``BUFx16f_ASAP7_75t_L``) instead of the clock pins. Every
net of the mux gets the largest wire load that the routed top gave the nets
of its kind (PLL pin, inside the mux, output), set in ``CHECK_MUX_WIRES``. On
the former mux of OR2 and AO22 cells this gave the differences of the top
after its clock tree within 0.4 ps, as the run record "Core mux duty cycle"
shows.

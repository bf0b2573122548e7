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

Release 2.0 (speed grade 9600) is a new layout of both levels, and ``make -k
checks-release2 CHECK_FROM=release2`` runs every check on it at both MR
rates, with the bad inputs of each, into ``build/checks/release2`` (see
Release 2.0 below).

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
                                                       at least 450 ps (412.5 ps at 1.2
                                                       GHz), and both switches reach
                                                       STATUS.ready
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
check-pulse     both netlists and their parasitics     every high and low phase at an      phases next to a clock switch,
                in MR mode at SS, TT and FF            SRAM or clock-gate clock pin is at  which check-switch judges at
                                                       least its bound (see Pulse width)   the mux output
check-          the placed DEFs of release 2.0,        the rules of check-lane and         (see the script)
floorplan       read without their make rules          check-top
check-cases     bad inputs in tests/cases              the judges fail on them
==============  =====================================  ==================================  ==============================

Each check that release 2.0 added or changed has a target of bad inputs
(see Bad inputs below).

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

The bench runs the MR PLL at 909 ps unless ``+mr_period_ps`` gives another
period, and the strobes follow it in MR mode. The bench prints the period it
ran at, and ``switch.py --mr-period`` fails a simulation that ran at another,
because a bench left at 909 ps would pass the 1.2 GHz limit by 42 ps.
``switch.py --limit`` and ``CHECK_PHASE_LIMIT`` of ``mux_duty.tcl`` set the
limit, which is 450 ps unless given.

Pulse width
-----------

The clock switch is judged at the mux output. ``check-pulse`` follows the
clock to the pins where a short phase does harm: the ``rclk`` and ``wclk``
pins of the eight SRAMs, and the clock pin of every clock gate (the two in
the core mux and 384 in each lane of release 1.1). It times the flat top in
MR mode with its trees at SS, TT and FF. The clock is defined at the PLL
pin, so the rise and fall arrivals at a pin carry the distortion of both the
mux and the tree. The high phase is the fall arrival less the rise arrival,
late against late and early against early as at the mux output, and the low
phase is the period less the longer high phase.

A clock gate is held to the min_pulse_width of its Liberty, which the timer
reads from the cell's table at the pin's slew (9 to 123 ps on release 1.1,
the most for the low phase of the large gates at SS). The timer's own
pulse-width check pairs a late opening edge with an early closing one. On
release 1.1 this reads up to 39 ps less at SS, since the 5% derate of some
300 ps of tree is only partly credited back, and the check prints it for
information only.

The SRAM's view gives no pulse width, only a minimum period of 157 ps, which
says nothing about a distorted tree. We hold its clock pins to 48% of the
period (399.8 ps at 0.833 ns, 436.3 ps at 0.909 ns). That is the 99% of the
half period that bounds the phase at the mux output (412.5 ps at 1.2 GHz,
and the specification's 450 ps at 1.1 GHz) less 3% of the half period
(12.5 ps at 1.2 GHz) for the top's tree from the mux to the SRAMs. On the
databases of run ``release-1.1`` the mux and the tree together take 5.3 ps
off the low phase at SS and 7.3 ps at FF, so a new tree may add some 9 ps
more before the check fails. ``CHECK_SRAM_SHARE`` sets the share.

=====================================  ===========  ===========
``check-pulse`` on run release-1.1     0.833 ns     0.909 ns
=====================================  ===========  ===========
SRAM pins, shortest phase (low)        409.2 ps     447.2 ps
SRAM bound                             399.8 ps     436.3 ps
lane clock gates, shortest phase       406.5 ps     444.5 ps
least margin to the Liberty width      290.2 ps     328.2 ps
=====================================  ===========  ===========

Release 2.0
-----------

Release 2.0 is timed at 1.2 GHz with the grade's constraints and at 1.1 GHz
with the release 1.1 ones, on the same databases. ``CHECK_FROM=release2``
reads the levels of ``build/mrdb_lane_9600`` and ``build/mrdb_9600``, with
sign-off's netlist and extraction of a level where its run is at least as
new as the level's final DEF. Otherwise it reads the flow's final netlist
and SPEF, and for the top, which has no final SPEF of its own, the
extraction of its last repair round. That round extracts SS and FF only, and
its SS file stands in at TT, since the kit has one RC corner and sign-off's
extraction is the same file at every corner. The RTL of the clock switch is the patched copy
that ``make eco-sources`` writes. Items carry the run's name, so that the
two MR rates stay apart (``flat-setup-mr9600-SS``, ``flat-setup-mr8800-SS``).

==================  ========================================================  ========================
target              runs and their constraints                                limit
==================  ========================================================  ========================
check-flat          ``mr9600`` (``mrdb_mr_9600.sdc``), ``mr8800``             WNS at least 0
                    (``mrdb_mr.sdc``), ``1n9600`` (``mrdb_1n_9600.sdc``),
                    ``1n8800`` (``mrdb_1n.sdc``), ``shift``, at SS and FF
check-clocks        ``mr9600`` and ``1n9600``, at SS and FF                   as before
check-switch        simulations at 833 ps (``rtl9600``, ``netlist9600``)      412.5 ps
                    with the mux's difference from the grade's files
check-switch        simulations at 909 ps (``rtl8800``, ``netlist8800``)      450 ps
                    with the difference from the 1.1 GHz files
check-pulse         ``mr9600`` and ``mr8800``, at SS, TT and FF               see Pulse width
check-first-stage   the lane with ``mrdb_lane_mr_9600.sdc``                   15 ps
check-floorplan     the placed DEFs of both levels, the 2.0 lane's LEF        as check-lane, check-top
check-sram-lead     ``mr9600``, at FF                                         70 ps (see SRAM clock lead)
check-sram-stress   check-flat's five runs at FF, the SRAM macro at 0.7       100 ps and hold (see
                                                                              SRAM stress run)
==================  ========================================================  ========================

The grade's 412.5 ps is 99% of the 416.7 ps half period at 1.2 GHz, the
same share of the half period as the specification's 450 ps at 1.1 GHz. It
is the grade's own figure, not the specification's. The bench runs at the
constraints' 833 ps, so its phases are 416.5 ps before the mux's difference
is added. The scan, reset and cell checks read the 2.0 files and judge as
before.

SRAM clock lead
---------------

The grade's lane constraints take the SRAM data (``rd_slice``,
``pc0_wr_slice`` and ``pc1_wr_slice``) as arriving no earlier than 100 ps
after the lane's mean core clock arrival, so the lane puts no hold buffers on
them. That holds only while an SRAM clock pin fires at most 70 ps ahead of
that mean at FF, as *Port budgets and constraints*, section Speed grade 9600,
derives. ``check-sram-lead`` times the flat 2.0 top in MR mode at FF with its
trees and sign-off's extraction, and reads the rising arrival at each clock
pin midway between early and late, as sign-off's mean arrival does.

A lane's mean is taken over every edge-triggered register that the rising
edge of the core clock triggers in that lane instance, clock gates left out,
as the SDC helper takes it in the layout flow (5,511 in the 2.0 lane).
Sign-off's timer also counts the three stages clocked through an inverter
and the three scan lockup latches of the core clock, which move a lane's
mean by about 0.01 ps. Every SRAM drives its byte into all eight lanes, so
its lead counts from the latest of the eight means. Its ``rclk`` and
``wclk`` share one net, and the earlier of the two is taken. For example, an
SRAM pin at 180.0 ps under a lane whose registers average 251.4 ps leads by
71.4 ps and fails.

The item also fails when a parasitics file is missing, a clock net has no
parasitics, a lane has no register of the clock or an SRAM pin has no
arrival. 1N mode times the same tree behind the mux and is not run.

SRAM stress run
---------------

The lead cap rests on the macro taking at least 0.7 x 218 = 153 ps from
clock to data at FF, which its typical-only view cannot show.
``check-sram-stress`` therefore runs check-flat's timing of the 2.0 top at FF
in every run of check-flat (``stress-mr9600`` and so on) with the eight macro
instances derated to 0.7 each way. An instance's derate takes the place of
its library cell's, so the constraints' 10% on the macro gives way on these
instances and nothing else moves. We use a derate rather than a scaled copy
of the view because it touches only the eight instances and needs no second
Liberty file to keep in step with the kit's. Each run first times the macro
with a derate of 1 and then at 0.7, and fails unless the scaled delay is 0.7
of the view's to 0.05 ps, so that a derate the timer passed over cannot make
a pass. The macro's own setup and hold checks keep the view's values.

Besides check-flat's setup and hold of the whole top, each run judges these
items:

===============  ===========================================================  ==============
item             what is judged                                               limit
===============  ===========================================================  ==============
sram-scale       clock to data of every macro against 0.7 of the view's       0.05 ps
sram-hold-from   hold slack of every early path that starts at a macro        0 ps
sram-hold-into   hold slack at every input of the macros                      0 ps
sram-arrival     earliest macro data at a lane, after that lane's mean        100 ps
                 arrival
===============  ===========================================================  ==============

Every early path from a macro is listed, up to 16 per endpoint, and the run
fails if an endpoint reaches that cap. A path's arrival at a lane is read at
the last pin before the lane, the top's driver, so the top's wire to the lane
pin is left out and the figure errs early. The lane mean is taken as
check-sram-lead takes it, for the mode's core clock (``scan_clk`` in shift
mode). For example, data leaving a select at 400.0 ps into a lane whose
registers average 247.2 ps arrives 152.8 ps after the mean and passes.

Bad inputs
----------

Each target below builds or reads its bad inputs and fails unless every
one of them fails for its own reason.

=========================  ==================================================  ==============================
target                     bad input                                           must fail on
=========================  ==================================================  ==============================
check-cases                an SLVT-heavy lane and top, a mux with a skewed     the SLVT share, the phases
                           duty
check-first-stage-cases    a long Gray wire, a renamed falling stage, missing  the skew, the missing pin, the
                           parasitics                                          parasitics
check-switch-cases         phases of 415.7 ps from the grade's case logs,      450 ps, 412.5 ps, the period
                           judged at 450 ps; the same with a mux of -6.3 ps;
                           a bench that ran at 909 ps asked for 833 ps
check-flat-cases           the first run's constraints with a 600 ps period    setup
check-pulse-cases          the core clock high for 380 ps of its period, then  the SRAM bound alone, then the
                           for 20 ps                                           gates' Liberty widths
check-floorplan-cases      a lane over the north strip, a cell in an SRAM's    the rule broken
                           halo, a host pin off its lane pin
check-sram-lead-cases      the lane's clock input wire six times as long in    the lead, the parasitics
                           its parasitics, missing parasitics
check-sram-stress-cases    the macro at 0.3, the lane's clock input wire ten   the earliest arrival, hold
                           times as long, missing parasitics                   from the macro, the
                                                                               parasitics
=========================  ==================================================  ==============================

The grade's case logs pass at 412.5 ps, and ``check-switch-cases`` fails
if they do not, so a phase between 412.5 and 416.7 ps is seen to pass at
1.2 GHz and to fail at 1.1 GHz.

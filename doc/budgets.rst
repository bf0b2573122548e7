Port budgets and constraints
============================

Each level of the core is timed in three modes, MR, 1N and scan shift, with
one SDC for each mode and level in ``constraints/`` (``mrdb_mr.sdc`` and
``mrdb_lane_mr.sdc`` for MR, and likewise for ``1n`` and ``shift``). The top's
port figures are the specification's, and the lane's are derived here from
them and from the floorplan. Times are in ps at the SS corner.

How a budget counts
-------------------

Every port figure is the delay outside the block, counted from the mean clock
arrival at the registers that launch or capture the port. An input budget B
means that the data reaches the port B after the mean arrival, so the path
from the port to its register has T - U - B, where T is the period and U the
setup uncertainty. An output budget B leaves T - U - B from the mean arrival
to the port.

Hold of a strobe-captured input is the one exception. The lane times the
hold of ``host_wdata``, ``pc0_rdata`` and ``pc1_rdata`` against the strobe at
its own pin (``set_input_delay -clock hwck -min 0``, with no reference pin),
and their setup from the mean arrival as above. The two levels then meet at
the same reference: the top times the lane by its timing view, which knows
only the lane's pins, so it can only count the input against the strobe at the
lane pin. Were the lane to count hold from the mean strobe arrival at its
capture flops, it would leave out the strobe's insertion inside the lane
(about 100 ps), and the top would read a hold miss of that size that flat
timing does not show. With the pin as reference, the lane's repair puts the
hold delay beside its capture flops, where it costs no setup on the top's
long wires, and its view asks for no hold at the pin.

As an example, a host output in MR mode has 909 - 30 - 330 = 549 ps for
clock-to-output, the output buffer and the wire, counted from the clock pin of
its register and not from the PLL pin. The SDCs write this with
``at_mean_arrival``, which names the clock alone before the tree is built and
adds the register nearest the mean as ``-reference_pin`` after it.

A review case claims that outputs timed against the PLL pin leave about 100 ps
after a 450 ps tree. That would be true of pin timing, where the tree's 450 ps
comes out of the 549 ps. It does not hold for these budgets, because the tree
delay is common to the port's clock and its registers and is never charged to
the port. What the case does show is that the registers on port paths must sit
close to the mean arrival. Sign-off holds them within 5% of the period or
30 ps, whichever is more, so 45 ps at 1.1 GHz. At the top the lanes' own tree
(about 200 ps) must therefore be balanced into that mean, not added to it.

Estimates used below
--------------------

The figures below rest on the floorplan of the plan (die of about 340 x
136 um, lanes of about 41 x 102 um along the north edge, a band of 34 um along
the south edge) and on these estimates. They are checked by the first routed
top.

============================================  =======  ================================
item                                          value    source
============================================  =======  ================================
buffered wire on M5, BUFx8 every 100 um       0.7/um   kit Liberty at SS (RVT 0.72, LVT
                                                       0.57 ps/um) and the M5 RC
same with a BUFx4 every 60 um                 1.2/um   kit Liberty at SS, RVT
SRAM clock to read data                       240      218 ps in the kit's view, plus the
                                                       10% derate of a typical-only view
port buffer of the top                        25       BUFx4 into a lane pin
register clock against the mean               20       half of the 40 ps lane skew
============================================  =======  ================================

All figures take the 5% derate of sign-off. Note that the slow corner is slow:
a BUFx4 driving 11 fF takes 65 ps, so long top wires need BUFx8 or larger.

PHY side of the lane
--------------------

A PHY-side lane port sees the top's budget plus what the top adds between its
port and the lane pin. Host pins lie right above their lane across the
strip, so only the port buffer is added. A PC pin can be half the die away
from its lane, because PC1 lane 0 sits east of the centre while lane 0 is at
the west edge. The top then carries the signal up to 160 um across the band
and 38 um up to the lane, about
195 um.

==========  ========  ===========  ==============================================
top budget  top adds  lane budget  lane ports
MR / 1N               MR / 1N
==========  ========  ===========  ==============================================
330 / 450   30        360 / 480    ``host_wdata`` (on ``hwck``), ``host_rdata``,
                                   ``host_rdata_en``
320 / 440   170       490 / 610    ``pc0_rdata`` and ``pc1_rdata`` (on ``rck0``
                                   and ``rck1``), ``pc0_wdata``, ``pc1_wdata``,
                                   ``pc0_wdata_en``, ``pc1_wdata_en``
==========  ========  ===========  ==============================================

Each input is referenced to its own strobe, and the outputs to the core
clock.

Top side of the lane
--------------------

The ports toward the top fall into four groups. For each we estimate the
longest path on the top's side, pick a budget, and leave the rest of the MR
cycle to the lane. The lane keeps the same absolute time in 1N mode, so its
1N budget is 1250 - 25 minus what it keeps in MR.

=====================  =========  =========  ==========  =========  =========
group                  top path   budget MR  lane keeps  lane path  budget 1N
=====================  =========  =========  ==========  =========  =========
SRAM data (in)         514        650        229         90         996
registered (in)        290        500        379         90         846
broadcast (in)         255        400        479         300        746
outputs                320        500        379         100        846
=====================  =========  =========  ==========  =========  =========

The groups hold these ports:

- SRAM data: ``rd_slice``, ``pc0_wr_slice`` and ``pc1_wr_slice``, which come
  from the top's SRAM selects without a register.
- Registered: ``rank_*``, ``rd_valid``, ``pc0_wr_valid``, ``pc1_wr_valid``,
  ``recentre`` and the ``cfg_`` inputs, each from a top register.
- Broadcast: ``core_rst_n`` and ``mode_mr``, each from one top register to all
  eight lanes and then to most of the lane's flops.
- Outputs, each to a top register: ``wr_slice``, ``pc0_rd_slice``,
  ``pc1_rd_slice``, ``fifo_ready``, ``fifo_slip``, ``cfg_rdata`` and
  ``cfg_err``.

The SRAM data path is the one the plan names as the main risk, so here it is
step by step for lane 0 reading a PC1 buffer in MR mode.

=================================================  =====
step                                               ps
=================================================  =====
SRAM clock pin against the mean arrival            20
clock to read data                                 240
4:1 select                                         70
250 um to the far lane, centre of the band first   184
arrival at the lane pin                            514
lane budget                                        650
lane: pin buffer, 30 um, setup, clock skew         90
lane keeps 909 - 30 - 650                          229
=================================================  =====

That splits the spare time evenly, 136 ps to the top and 139 ps to the lane.
The registered inputs are led by the ``cfg_`` bus, which runs from the APB
register file at the west end of the band to lane 7, about 300 um. The
broadcast inputs need the most room inside the lane for the fan-out of the
synchronous reset. The outputs are led by ``cfg_rdata``, which crosses the die
to the register file and its 8:1 read mux.

In shift mode every lane port has 3.5 ns, which covers the top's 3 ns for the
tester and up to 300 um of wire from the west edge.

Core tree of the top
--------------------

The core tree starts at the output of the root mux
(``u_core_mux.u_scan_mux.u_mux``) and serves both rate modes. Its limits are
600 ps of insertion and 100 ps of skew, counted flat to every flop and SRAM
clock pin, the lanes' own flops included. The top builds its part as follows.

=====================================  ========  ======================================
item                                   value     reason
=====================================  ========  ======================================
tree builder's skew bound              50 ps     100 ps flat, less 40 ps inside a lane
                                                 and 10 ps for routing
trunk from the mux to a lane pin       250 ps    the plan's budget, leaving the lane
                                                 its 200 ps and 150 ps spare
repair margins, setup and hold         10, 15    at the slow and the fast corner
=====================================  ========  ======================================

The lane's timing views carry the latency of its own tree (99 to 200 ps at
SS), and the tree builder counts it, so a lane's clock pin is reached that
much earlier than the top's flops. Each SRAM has two clock pins of 25 fF,
more than a leaf buffer of the tree can drive from several microns away. The
SRAM pins are therefore taken off the net before the tree is built, and each
SRAM then gets a BUFx8 of its own beside its pins, fed from the branch that
feeds the nearest leaf buffer. The SRAM is clocked with the flops of that
leaf, on the register tree. The SRAM inputs need about 50 ps of hold at
every corner, which hold repair pays with buffers in the band.

The host ports meet their buffers in the north strip, 1.6 um from the lane
pin. A hold buffer on the PC read data would sit on a wire of up to 195 um
that its setup needs, so the lanes hold those inputs themselves (see How a
budget counts), and the top's hold repair finds nothing to do there.

Modes and case analysis
-----------------------

The core clock is timed as the clock of the port that the core mux passes,
with no generated clock at the mux. Each mode holds the mux selects by case
analysis.

=====  ==============================  ============================================
mode   clocks (top)                    held
=====  ==============================  ============================================
MR     ``core_clk_mr`` 909, strobes    ``scan_mode`` 0, ``scan_en`` 0,
       909, ``apb_clk`` 10000,         ``u_core_mux.u_gate_1n.u_icg/ENA`` 0
       ``core_clk_1n`` 1250
1N     ``core_clk_1n`` 1250, strobes   ``scan_mode`` 0, ``scan_en`` 0,
       1250, ``apb_clk`` 10000,        ``u_core_mux.u_gate_mr.u_icg/ENA`` 0
       ``core_clk_mr`` 909
shift  ``scan_clk`` 10000, PLL clocks  ``scan_mode`` 1, ``scan_en`` 1,
       and strobes 10000               ``core_rst_n`` 1, ``apb_rst_n`` 1
=====  ==============================  ============================================

We hold the closed branch's clock gate enable at 0 rather than the open one
at 1, because the timer passes no rising edge through a clock gate whose
enable is held at 1. The PLL clock
that is not selected still clocks its own branch synchronizer, so it is
defined in every mode. In shift mode the lane's ``core_clk`` and ``scan_clk``
ports carry one clock, ``scan_clk``, since the top's core mux passes it. The
``scan_clk`` port may arrive up to 40 ps after ``core_clk``, for the top's
gate on that pin (an AND2 cell and its wire, 30 to 38 ps at SS and 14 to
18 ps at FF on the routed top). At the
top the strobes keep a clock in shift mode too, because the lanes' strobe muxes
sit inside the lane views, which know only the strobe pins. The top's shift
timing therefore covers the top's own chains, and each lane's chains are timed
at the lane.

Bounded paths
-------------

Crossings are bounded by ``set_max_delay -ignore_clock_latency`` with their
hold cut, never cut outright. The bound is one period of the capturing clock.

=================================  ==============================  ==============
paths                              scheme                          bound
=================================  ==============================  ==============
strobe to ``core_clk`` (lane)      capture FIFO, Gray pointers     core period
                                   and two-flop synchronizers
``core_clk`` to strobe (lane)      core reset into the strobe      strobe period
                                   reset synchronizers
``apb_clk`` to core                bridge request, held address    core period
                                   and data
core to ``apb_clk``                acknowledge, held read data     10000
between the PLL clocks             core mux branch synchronizers   capturing period
``core_rst_n``, ``apb_rst_n``      asynchronous assert             core period
scan ports in MR and 1N            idle outside shift              10000
=================================  ==============================  ==============

The scan ports also take a zero delay on the core clock in MR and 1N mode.
It only gives the first flop of each chain a clock, so that the layout flow's
own setup check finds no unconstrained endpoint, and the bound of one scan
period replaces the core clock's check on those paths.

Drivers and loads at both levels are the specification's. Every input,
clocks included, is driven by a BUFx4 and every output drives 5 fF. Cells and
nets take a 5% derate each way, and the SRAM 10% because its only view is
typical.

Speed grade 9600
----------------

In the 9600 grade MR mode runs at 833 ps with 32 ps of setup uncertainty.
1N mode, shift mode, drivers, loads and derates do not change, so only the MR
budgets move. The tables above stay those of the 8800 grade at 1.1 GHz, which
the same layout must also meet.

The top's budgets are locked with the grade's limits. Each keeps the
specification's share of the period and is rounded up to 5 ps, for example
833 x 330 / 909 = 302.4 ps for a host port, so 305 ps.

=================================  ======  ======  ======
top ports, MR                      8800    share   9600
=================================  ======  ======  ======
host (``host_*``), in and out      330     36.3%   305
DRAM side (``pc*``), in and out    320     35.2%   295
command bus (``cmd_word``)         400     44.0%   370
setup uncertainty                  30      --      32
=================================  ======  ======  ======

A host output now has 833 - 32 - 305 = 496 ps for clock-to-output, the output
buffer and the wire, counted from the clock pin of its register. Sign-off
holds the port registers within 41.65 ps of the mean arrival (5% of the
period, more than 30 ps). The lane's host budget of 335 ps gives the lane 466
of the 496 ps up to its pin and leaves 30 ps for the top's port buffer and the
1.6 um across the strip. No host output of release 1.1's
layout missed this budget in run ``probe-1.1-at-9600``.

The lane's PHY-side budgets are worked out as before, the top's budget plus
what the top adds:

==========  ========  ============  ==============================================
top budget  top adds  lane budget   lane ports
MR                    MR (8800)
==========  ========  ============  ==============================================
305         30        335 (360)     ``host_wdata``, ``host_rdata``,
                                    ``host_rdata_en``
295         170       465 (490)     ``pc0_rdata``, ``pc1_rdata``, ``pc0_wdata``,
                                    ``pc1_wdata``, ``pc0_wdata_en``,
                                    ``pc1_wdata_en``
==========  ========  ============  ==============================================

On the top side the groups are those above:

=====================  =========  ==========  ==========  =========  =========
group                  top path   budget MR   lane keeps  lane path  budget 1N
                                  (8800)
=====================  =========  ==========  ==========  =========  =========
SRAM data (in)         514        700 (650)   101         90         996
registered (in)        290        460 (500)   341         90         846
broadcast (in)         255        300 (400)   501         300        746
outputs                320        460 (500)   341         100        846
=====================  =========  ==========  ==========  =========  =========

The registered inputs and the outputs keep their share of the period, the
8800 budget times 833 / 909 to the nearest 5 ps (500 ps gives 458 ps, so
460 ps). The broadcast inputs get less than their share, 300 ps, because
``core_rst_n`` also reaches the reset synchronizers of the strobe domains,
whose removal check in shift mode wants hold delay on the same wire that
carries the synchronous resets in MR mode. At 365 ps the first 2.0 lane left
rck1's synchronizer 14.0 ps short of removal at FF, and the top's own part of
the path is about 255 ps. Both sides then give up time in proportion, and
both keep room, 110 to 170 ps on the top's side and 136 to 251 ps on the
lane's (estimates). The SRAM data cannot shrink that way, because the macro's
240 ps do not scale with the period. Without hold buffers the lane's part of
that path is a pin buffer, 30 um of wire, setup and clock skew, about 90 ps,
so the lane keeps 101 ps and the top gets 700 ps, 50 ps more than at 1.1 GHz.
The top's 514 ps still rests on a band wire of 0.7 ps/um. On release 1.1's
layout the wire took about 1.5 ps/um, and the worst SRAM path reached lane
0's pin about 718 ps after its capturing register's clock (run
``probe-1.1-at-9600``, derived), so the band wire must be sized for the grade.
The 1N budgets stay those of the 8800 grade, since 1N mode does not change,
and the lane keeps at least as much time in 1N mode as in MR mode.

At 1.1 GHz the lane took the SRAM data (``rd_slice``, ``pc0_wr_slice`` and
``pc1_wr_slice``) as early as 0 ps after the mean clock arrival, and its hold
repair put two or three buffers on each of those inputs (67.6 ps on lane 0's
``pc1_wr_slice[5]`` in run ``probe-1.1-at-9600``). At 833 ps they are the whole
miss of the worst path. The data cannot come that early, because it leaves the
macro no sooner than its clock to output, 218 ps in the typical-only view less
its 10% derate, or 196 ps. The grade's lane constraints take half of that,
100 ps, as the earliest arrival in every mode. The other half covers an SRAM
clock pin that fires ahead of the lane's registers and the macro at FF, which
its view does not give, and the select and the band wire come on top. The
macro may take only 0.7 x 218 = 153 ps at FF and the select about 20 ps
(estimates), so the SRAM clock pin may lead the lane registers' mean arrival
by at most 70 ps at FF, and useful skew on the SRAM clock stays within that.
A lane flop's hold time, its clock's distance from the mean (41.65 ps at
most) and the 10 ps of hold uncertainty stay under 100 ps, so the lane's hold
repair adds nothing on these inputs. The real hold of these paths is still
timed by the top's sign-off against the lane's views and by check-flat at FF.

``constraints/grade.tcl`` writes the grade's constraints from the 8800 files.
``mrdb_mr_9600.sdc`` and ``mrdb_lane_mr_9600.sdc`` take the period, the
uncertainty and the budgets above, and ``mrdb_1n_9600.sdc`` gives
``core_clk_mr`` its 833 ps. ``mrdb_lane_1n_9600.sdc`` and
``mrdb_lane_shift_9600.sdc`` are the lane's 1N and shift files with the SRAM
data taken from 100 ps, and ``mrdb_lane_mr_9600_at_8800.sdc`` holds the
grade's lane to the 8800 grade in MR mode with the same earliest arrival. The
lane's configurations of both grades read these files in every mode, and the
top's shift file is release 1.1's. Each change must match exactly one line of
its source, or the script stops. The written files are committed, and
sign-off's rebuilt check holds them equal to a fresh copy, so a change is made
in the 8800 files or the script, never in the written ones. The lane's port
budgets of the grade also stand in ``signoff/mrdb_lane.ports_9600.toml``.

Top: first whole sign-off
=========================

The routed top of `Top: first clock tree, route and GDS
<top-first-route.rst>`_ (the flow of commit 8a3d76b, lane views of the lane's first
routed run) went through one whole ``signoff run signoff/mrdb.toml`` under
the sign-off lock, on 4 threads. Two entries of the configuration were then
mended and their groups run again with ``--only``, each into its own folder
under ``build/``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL mrdb (not signed off): 10 passed; failed: coverage, mutants, gatesim,
   crossings, macros, power, corners, sdc, constrained, exceptions; open: routing, ir, drc,
   lvs, parasitics, slack, clocks, electrical, levels, record

========================  ==========================================================
check                     result
========================  ==========================================================
lock, size, structure,    pass
design, equiv, rtl,
placement, grid, bench
gatesim, power, macros,   every item passes, and the check fails only on its stale
coverage, mutants,        pending row
corners, sdc,
constrained, exceptions
crossings                 failed on 8 unlisted crossings into the lanes' reset pins;
                          passes with the new entry (``--only crossings``)
slack                     hold misses, see below
clocks                    no tree at the two branch synchronizers of the core mux,
                          and the port skew of scan_clk in shift
electrical                193 ports meet logic with no buffer
parasitics                144 nets with no wire (the host pins)
routing                   3,388 markers in 34 of 38 rules, as the route did not close
lvs                       138 shorts from the same route
drc                       679 markers in 9 rules on the 108 windows checked (of
                          540), nearly all at x = 143 to 152 um over
                          ``u_sram_pc0_rd_b``: M6 spacing 258, M4 spacing 186, V5
                          spacing 137, V6 spacing 58, M5 spacing 28
ir                        2.50% on VDD and 1.67% on VSS against 1.5%, with the pad
                          feed points (``--only power,ir``)
levels                    the lane's own whole run says FAIL
record                    no row for the top in ``runs/signoff.csv`` yet
========================  ==========================================================

The placed top holds 12,516 cells (1,519.5 um2 of logic, without fill and
taps) and 122,116 cells with the lanes, and the core is 80.0% full with the
lanes and SRAMs counted. The workload's figures pass their goals: 1,000 words
per thousand cycles each way, and latencies of 12 and 14 cycles.

Timing
------

Slacks in ps, extracted, 5% OCV, the lane timed by its Liberty views.

======  ==========  ==========  ==========  ==========
mode    setup SS    hold SS     setup FF    hold FF
======  ==========  ==========  ==========  ==========
mr      +25.3       -36.9       +311.6      -38.7
1n      +315.2      -36.9       +536.1      -38.7
shift   +5,644.9    -645.3      +6,317.3    -356.5
======  ==========  ==========  ==========  ==========

In MR and 1N the only misses are the ``host_wdata`` inputs (56 endpoints
at SS, 64 at FF, 1.02 and 1.78 ns in all), which the top cannot pad (see
Port budgets and constraints, Core tree of the top). The project's flat
timing of the top's tree with the lane inside reads +37.2 ps of hold there,
so the miss comes from timing the lane by its view.

In shift mode ``scan_clk`` reaches the APB flops through the APB clock mux
at 0.117 ns and the core flops through the core mux and its tree at 0.783
ns, at SS. Paths from the APB side into the core registers miss hold by up
to 645 ps, and the APB outputs miss their zero hold budget by 553 ps:

.. code-block:: text

   fail hold/shift/SS: -0.64532 ns (at least 0), u_apb_bridge.request$_SDFFE_PP0P_/QN
        to u_registers.u_req_sync.g_clear.u_first/D; 32 of 4251 endpoints miss
   fail port_skew/shift/SS/scan_clk: 0.66614 ns (at most 0.5),
        u_apb_bridge.request_wdata[5]$_DFFE_PP_/CLK at 0.1165, mean 0.7827

The core mux's branch synchronizers are clocked straight from the PLL pins,
because no cell may stand between a PLL pin and the mux's own gates, and
sign-off asks for a tree at every register:

.. code-block:: text

   fail tree/mr: core_clk_1n, core_clk_mr: drives 2 registers with no tree between

IR drop
-------

The whole run fed each bump at one point of its 1.6 um M9 strap and read
5.17% on VDD (36.2 mV at ``u_sram_pc0_rd_a``) and 2.64% on VSS. With nine
points along the 16 um of strap under each pad the drop is about half:

===================================  ==========  ==========
feed                                 VDD         VSS
===================================  ==========  ==========
one point a bump                     5.17%       2.64%
nine points along the pad            2.50%       1.67%
limit (the top's share)              1.5%        1.5%
===================================  ==========  ==========

The worst nodes are the SRAMs' supply pins, and across one SRAM the pins
spread over 22 mV. The SRAM grid's M6 straps stand 21.6 um apart, one pair
over each SRAM, so its current runs along the 0.12 um M5 straps. The power of
the workload is 89.8 mW, with 7.3 mW for each lane and 3 mW for each SRAM.

Proposed pending rows
---------------------

.. code-block:: text

   mrdb:routing             3,388 router markers over the two SRAMs next to the centre, where about 780 nets cross a 34 um band with only M6 over the SRAM; a band of 143 rows routes to 31
   mrdb:lvs                 138 shorts, all from the route that did not close
   mrdb:drc                 679 markers in 9 rules on 108 of 540 windows, over u_sram_pc0_rd_b where the route did not close
   mrdb:parasitics          144 host nets join the lanes' pins by abutment at the north edge and carry no wire
   mrdb:slack:hold/mr/*     -36.9 ps at SS, -38.7 ps at FF on host_wdata: the lane's view asks for hold against the strobe at its pin, and the top has no row at the north edge for delay; flat timing meets it (+37.2 ps)
   mrdb:slack:hold/1n/*     the same 64 host_wdata inputs
   mrdb:slack:hold/shift/*  -645 ps at SS: scan_clk reaches the APB flops 666 ps before the core flops
   mrdb:slack:output_hold/shift/*  -553 ps at SS on apb_prdata, the same cause
   mrdb:clocks:port_skew/shift/SS/scan_clk  0.666 ns against 0.5: the same cause
   mrdb:clocks:tree/*       the core mux's two branch synchronizers hang on the PLL pins with no buffer
   mrdb:electrical:port_buffers  193 ports meet logic with no buffer
   mrdb:ir                  2.50% on VDD and 1.67% on VSS at the SRAMs against 1.5%: one M6 strap pair over each SRAM

Stale rows that now fail because nothing fails under them:
``mrdb:corners``, ``mrdb:sdc``, ``mrdb:constrained``, ``mrdb:exceptions``,
``mrdb:power``, ``mrdb:macros``, ``mrdb:coverage``, ``mrdb:mutants``,
``mrdb:gatesim`` and ``mrdb:crossings`` once its entry is in. The rows
``mrdb:levels`` and ``mrdb:record`` stay, with the lane's run and the first
recorded run as their causes.

Next work
---------

The band of 143 rows comes first, because it decides routing, DRC and LVS
and gives room for denser SRAM straps. The APB tree needs a delay that
brings it within 500 ps of the core tree in shift mode, the branch
synchronizers a buffer of their own beside them (off the path through the
mux's gates), and every port that meets logic a buffer.

Not checked
-----------

This run used the lane views of 05:55. The lane's own whole run had not
passed when this one started, so ``levels`` could not pass either.

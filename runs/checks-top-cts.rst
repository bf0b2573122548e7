Project checks on the top's clock tree
======================================

This run of the project checks read the top after its clock tree (stage
``cts``, written at 06:31) with the routed lane (``build/mrdb_lane/final``,
written at 06:25) under all eight lane instances, from copies taken at one
moment. Clocks are propagated. The parasitics of both levels are estimated
from their placement, so the lane's routed wires are not read, and no
figure here rests on extraction. The command was:

.. code-block:: text

   make check-cells check-scan check-reset check-spef check-clocks check-switch check-flat \
     CHECK_OUT=build/checks/cts CHECK_TOP_DB=<copy>/top_cts/mrdb.odb \
     CHECK_LANE_DB=<copy>/lane_final/mrdb_lane.odb CHECK_CLOCKS=propagated

Results
-------

==================  ======  ======  ===================================================
check               passed  failed  figure
==================  ======  ======  ===================================================
check-scan          168     0       as on the placed netlists, through the lane's tree
                                    and hold buffers
check-reset         139     0       ready after 149.7 ns
check-switch        2       12      shortest phase 440.5 ps at SS, 446.8 ps at TT,
                                    450.0 ps at FF (limit 450)
check-flat          10      2       mr and 1n meet at SS and FF; shift hold -495.8 ps
                                    at SS and -296.4 ps at FF
check-clocks        100     0       core insertion 324.5 to 366.7 ps and skew 42.2 ps
                                    at SS; strobes at most 181.2 ps, skew 1.2 ps
check-cells         4       0       no SLVT cell; lane 72.4%, top 22.9%, die 59.1%
==================  ======  ======  ===================================================

=======================  ==========  ==========  ==========  ==========
flat timing (ps)         setup SS    hold SS     setup FF    hold FF
=======================  ==========  ==========  ==========  ==========
mr                       +63.8       +37.2       +313.3      +9.3
1n                       +304.9      +37.2       +528.4      +9.3
shift                    +4,328.3    -495.8      +4,575.6    -296.4
=======================  ==========  ==========  ==========  ==========

Core mux duty cycle
-------------------

The core tree meets its limits with room, but the mux does not leave the
phase that the specification asks for at 1.1 GHz. From ``core_clk_mr`` to the
mux output the fall arrives 13.5 ps later than the rise (late, at SS), on top
of the half period, so every low phase of the core clock is 440.98 ps:

.. code-block:: text

   FAIL  mux-duty-mr-SS: core_clk_mr to mux output, fall minus rise 7.50 ps early, 13.52 ps late, shortest phase 440.98 ps (limit 450)
   FAIL  mux-duty-mr-TT: core_clk_mr to mux output, fall minus rise 3.64 ps early, 7.61 ps late, shortest phase 446.89 ps (limit 450)
   PASS  mux-duty-mr-FF: core_clk_mr to mux output, fall minus rise 1.36 ps early, 4.11 ps late, shortest phase 450.39 ps (limit 450)

The clock-switch check applies the larger difference of the two PLL pins
(14.03 ps, from ``core_clk_1n``) to every phase and reports 440.5 ps. Traced
through the mux at SS, late, the difference grows cell by cell:

==================================  ============  ===============
pin                                 fall - rise   slew rise, fall
==================================  ============  ===============
``u_core_mux.u_gate_mr.u_icg/CLK``  -0.4 ps       24.6, 23.5 ps
``u_gate_mr.u_icg/GCLK``            -0.3 ps       14.7, 11.2 ps
``u_clock_or/Y``                    +7.2 ps       11.6, 13.3 ps
``u_scan_mux.u_mux/Y``              +13.5 ps      42.0, 33.8 ps
==================================  ============  ===============

The OR that joins the two branches adds 7.5 ps, and the scan select, an
``AO22x1`` that drives the root of the tree with a 42 ps rising slew, adds
6.3 ps. The plan allowed 4.5 ps in all. Matched or stronger cells there, or a
root buffer right at the mux output, are for the top flow to try, and the
miss stays open until then.

Shift mode
----------

Hold fails only in shift mode. There ``scan_clk`` reaches the APB flops
through the APB clock mux about 470 ps before it reaches the core flops
through the core mux and its tree, so paths from the APB side into the
core registers fail hold:

.. code-block:: text

   u_registers.u_req_sync.g_clear.u_first/D (DFFASRHQNx1_ASAP7_75t_R)  757.6  281.0 -476.6 (VIOLATED)
   u_registers.wdata_q[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  748.3  275.5 -472.8 (VIOLATED)

The APB outputs fail their zero hold budget by the same amount, because the
budget counts from the mean arrival over all flops of the top and lanes:

.. code-block:: text

   apb_prdata[24] (output)               736.5  240.7 -495.8 (VIOLATED)

The D pins of scan flops are timed in shift mode although ``scan_en`` selects
SI, since the kit's flop has no condition on its D arcs. Sign-off times the
top with the lane's Liberty, and its mean arrival counts only the top's own
registers, so the output figure will differ there. This snapshot of the top
had no hold repair after its tree.

Routed top
----------

The same checks on the top's routing of 06:35 (``route`` stage), with the
same lane and again with placement estimates for both levels, gave the same
tree and duty figures within 0.5 ps (core skew 41.8 ps, low phase 441.07 ps at
SS). Flat timing then missed setup in MR at SS by 1.6 ps, on the PC1 inputs of
lane 0, whose pins lie half a die east of the lane. The top's hold repair had
put four buffers (about 120 ps) on the way:

.. code-block:: text

   Startpoint: pc1_rdata[4] (input port clocked by rck1_0)
   Endpoint: u_lane0/u_fifo_rck1.entries[4][4]$_DFFE_PP_
        1    1.0   16.0   55.4  823.4 v hold4382/Y (BUFx4_ASAP7_75t_R)
        1    0.7   11.2   30.7  854.0 v hold8821/Y (BUFx2_ASAP7_75t_R)
        1    0.6   10.9   28.6  882.6 v hold8822/Y (BUFx2_ASAP7_75t_R)
        1    1.6   15.9   31.7  914.4 v hold9345/Y (BUFx2_ASAP7_75t_R)
                              -1.6   slack (VIOLATED)

Shift hold grew to -664.1 ps at SS and -369.6 ps at FF, on the same APB
outputs. Scan, reset, the SLVT share and the clock trees passed as in the table above.

=======================  ==========  ==========  ==========  ==========
routed top (ps)          setup SS    hold SS     setup FF    hold FF
=======================  ==========  ==========  ==========  ==========
mr                       -1.6        +37.0       +281.4      +9.3
1n                       +224.4      +37.0       +507.4      +9.3
shift                    +4,180.0    -664.1      +4,522.2    -369.6
=======================  ==========  ==========  ==========  ==========

Not run or not judged
---------------------

- The top's routing of 06:35 ended with 1689 extraction faults, so no
  extracted top exists, and ``make checks CHECK_FROM=final`` has not run.
  Sign-off's parasitics of the lane were not read.
- The flat parasitics are placement estimates for both levels.

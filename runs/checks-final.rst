Project checks on the routed levels
===================================

This is the first ``CHECK_FROM=final`` run. It read the routed top as
sign-off wrote it (``layout/final.v`` and the extraction of each corner from
the timing run on ``build/mrdb/final/mrdb.def`` of 06:48) and the routed lane
with the flow's own netlist and SPEF of 06:25, under all eight lane
instances. Both flows were still working, so the files were copied to one
folder first and the run was pointed at it with ``BUILD``. Every net of the
flat design was annotated. The run took about seven minutes on two threads.

Results
-------

==================  ======  ======  ===================================================
check               passed  failed  figure
==================  ======  ======  ===================================================
check-scan          168     0       every chain at its traced length and polarity
check-reset         139     0       ready after 149.7 ns
check-switch        2       12      shortest phase 440.2 ps at SS, 446.4 ps at TT,
                                    449.9 ps at FF (limit 450)
check-flat          9       3       setup -81.3 ps in MR at SS; shift hold -657.4 ps
                                    at SS and -361.4 ps at FF
check-clocks        100     0       core insertion 309.2 to 366.0 ps, skew 56.8 ps at
                                    SS; strobes at most 181.2 ps, skew 2.5 ps
check-cells         4       0       no SLVT cell
==================  ======  ======  ===================================================

=======================  ==========  ==========  ==========  ==========
flat timing (ps)         setup SS    hold SS     setup FF    hold FF
=======================  ==========  ==========  ==========  ==========
mr                       -81.3       +36.9       +242.0      +9.0
1n                       +144.7      +36.9       +468.0      +9.0
shift                    +4,182.3    -657.4      +4,529.9    -361.4
=======================  ==========  ==========  ==========  ==========

=========  ==========  ==================  =============  ========  =========
tree       modes       insertion SS (ps)   skew SS (ps)   skew FF   limit
=========  ==========  ==================  =============  ========  =========
core       mr and 1n   309.2 to 366.0      56.8           30.2      600 / 100
strobes    mr and 1n   at most 181.2       at most 2.5    1.9       350 / 80
=========  ==========  ==================  =============  ========  =========

Misses
------

The core mux leaves a low phase of 440.63 ps in MR mode at SS, where the
specification asks for 450 ps. The fall at the mux output comes 13.87 ps later
than the rise (late), against the 4.5 ps that the half period of 454.5 ps
leaves. The clock-switch check applies the larger figure of the two PLL pins
(14.28 ps, from ``core_clk_1n``) and reports 440.2 ps. The simulated phases
themselves are all 454.5 ps, in RTL and netlist, in both directions.

.. code-block:: text

   FAIL  mux-duty-mr-SS: core_clk_mr to mux output, fall minus rise 7.79 ps early, 13.87 ps late, shortest phase 440.63 ps (limit 450)
   FAIL  mux-duty-mr-TT: core_clk_mr to mux output, fall minus rise 3.72 ps early, 7.70 ps late, shortest phase 446.80 ps (limit 450)

The worst setup path in MR mode runs from ``pc1_rdata`` of lane 0, whose pin
lies half a die east of the lane, into the lane's rck1 capture FIFO. Of its
564 ps from the port to the flop, four hold buffers of the top take 130 ps
and one slew buffer that drives 19.7 fF takes 93 ps:

.. code-block:: text

   Startpoint: pc1_rdata[7] (input port clocked by rck1_0)
   Endpoint: u_lane0/u_fifo_rck1.entries[6][7]$_DFFE_PP_
        1   19.7  160.2   93.4  715.9 ^ load_slew9556/Y (BUFx2_ASAP7_75t_R)
        1    0.9   14.8   48.3  917.8 ^ hold4387/Y (BUFx4_ASAP7_75t_R)
        1    1.0   13.8   27.9  945.7 ^ hold8849/Y (BUFx2_ASAP7_75t_R)
        1    0.5   10.4   25.6  971.4 ^ hold8850/Y (BUFx2_ASAP7_75t_R)
        1    1.5   17.2   28.0  999.4 ^ hold9433/Y (BUFx2_ASAP7_75t_R)
                             -81.3   slack (VIOLATED)

The misses are on the PC1 inputs of lane 0 (worst -81.3 ps) and lane 2
(-1.0 ps), with a TNS of -1,064.9 ps. Hold at FF has 9.0 ps left in MR and
1N, so the top's hold buffers on these inputs have room to shrink.

Shift hold fails as on the top after its tree (see *Project checks on the
top's clock tree*): ``scan_clk`` reaches the APB flops several hundred
picoseconds before the core flops behind the core mux, and both the APB
outputs and the APB-to-core paths miss.

Not run or not judged
---------------------

- The lane's parasitics are the lane flow's extraction, not sign-off's,
  which had not written them for this lane netlist.
- ``check-top``, ``check-lane`` and ``check-cases`` were not part of this run.
- Sign-off's own verdict on these layouts is not read here.

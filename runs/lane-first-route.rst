Lane: first routed layout and sign-off
======================================

The lane at ``ALIGN_DEPTH`` 96 (14,729 cells as synthesized) was taken from
its placement through clock trees, routing, fill, the GDS merge and its views
for the top by ``make lane-final``, and then through the whole sign-off. Each
stage takes well under a minute on six cores, and the whole flow from the
floorplan to the views about two minutes. Detailed routing converges in 4 s.
A whole sign-off run takes 25 to 30 minutes on six cores, most of it in DRC
and the mutants.

Clock trees
-----------

The first tree was built from RVT buffers. Its core tree reached 233 to
250 ps at SS, above the 200 ps that the plan gives the lane tree. With the
same buffers in LVT the tree builder reports:

.. code-block:: text

   [INFO CTS-0901]  Latency 168.3 - 188.4 ps, skew 20.1 ps, largest slew at a register 46.2 ps, wire 15565 um
   [INFO CTS-0901]  Latency 133.0 - 136.7 ps, skew 3.6 ps, largest slew at a register 25.5 ps, wire 187 um
   [INFO CTS-0901]  Latency 94.6 - 95.5 ps, skew 0.9 ps, largest slew at a register 24.9 ps, wire 96 um
   [INFO CTS-0901]  Latency 85.5 - 89.2 ps, skew 3.8 ps, largest slew at a register 25.7 ps, wire 98 um

(core_clk, hwck, rck0 and rck1 in that order). The 384 alignment-line clock
gates stay on the core tree and their flops are balanced with the rest.
scan_clk only reaches the three strobe muxes, and the tree builder left it
bare, so one buffer is put after its port. The SLVT cells stay unused.

Run 1
-----

The first whole run judged the routed lane with no port buffers and with
hold repaired in MR mode alone. Apart from the rows that the pending list
still holds for a placed lane, two checks failed:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 41 ports meet logic with no buffer or pad between: cfg_sel, mode_mr, pc0_wr_valid, pc1_rdata[1], pc1_rdata[2] and 36 more
   OPEN  slack        60 of 63 items passed
         fail hold/shift/SS: -0.042556 ns (at least 0), scan_in[1] to u_dram_checker.error_count[43]$_SDFFE_PP0P_/SI; 19 of 11757 endpoints miss
         fail hold/shift/FF: -0.031849 ns (at least 0), scan_in[1] to u_dram_checker.error_count[43]$_SDFFE_PP0P_/SI; 27 of 11757 endpoints miss

The hold misses are the first flop of each chain. In MR mode the scan inputs
only have a false path for hold, so repair never saw them, while shift mode
gives them a minimum input delay of 0 against the mean scan clock arrival.
The repair stages now open shift mode as a second mode at SS and FF beside MR,
and hold repair pads these paths too.

The port fault came from the placement, which buffered only the ports that
repair happened to touch. The placement now puts a buffer on every port
(``buffer_ports``), and on ``scan_en`` and ``scan_mode`` by hand, because
both are held by case analysis and ``buffer_ports`` passes them by. The
``scan_en`` tree now hangs below its port buffer.

Run 2
-----

With both fixes the lane was rebuilt from its floorplan and judged again.
Electrical and slack now pass. Every other check passes too, and the only
items that fail are the pending rows that were written for a placed lane,
which sign-off asks to remove (``nothing fails under the pending row``), and
``record``, which needs a whole run with ``--record``.

The port buffers and the shift-mode hold repair cost setup time. The worst
MR path is now an SRAM data input:

.. code-block:: text

   Startpoint: rd_slice[3] (input port clocked by core_clk)
   Endpoint: rd_slice_q[3]$_DFF_P_
                         650.0  830.5 v input external delay
        1    1.1   13.1   31.6  863.7 v input1072/Y (BUFx2_ASAP7_75t_R)
        1    0.6   15.1   40.0  903.8 v hold1450/Y (BUFx4_ASAP7_75t_R)
        1    1.1   16.1   41.6  945.4 v hold1451/Y (BUFx4_ASAP7_75t_R)
        1    0.8   11.6   30.9  976.5 v hold2371/Y (BUFx2_ASAP7_75t_R)
                                 31.0   slack (MET)

(the flow's own extraction at SS). ``rd_slice_q`` is clocked 31 ps before
the mean arrival, so a minimum input delay of 0 at FF needs about 110 ps of
hold buffers on these inputs. Note that this takes time from the 229 ps that
the budget leaves inside the lane, which is why the 1N figure equals the MR
one: the lane keeps the same absolute time in both modes.

Results
-------

All timing below is sign-off's, on its own extraction, with 5% OCV.

=============================  =====================  =====================
figure                         run 1                  run 2
=============================  =====================  =====================
setup WNS, MR at SS            +70.8 ps               +31.7 ps
setup WNS, 1N at SS            +70.8 ps               +31.7 ps
setup WNS, shift at SS         +4,835 ps              +4,824 ps
setup TNS, every mode          0                      0
hold WNS, MR at FF / SS        +5.8 / +26.0 ps        +8.6 / +32.8 ps
hold WNS, 1N at FF / SS        +5.8 / +26.0 ps        +8.6 / +32.8 ps
hold WNS, shift at FF / SS     -31.8 / -42.6 ps       +8.6 / +26.0 ps
core_clk mean arrival at SS    163.9 ps               162.7 ps
clock skew                     23.7 ps                24.5 ps
port register skew             17.1 ps                15.0 ps
clock pin slew (TT)            30.6 ps                29.3 ps
ports without a buffer         41                     0
global route overflow          0                      0
router and DRC violations      0 and 0                0 and 0
utilization                    74.9%                  75.1%
cell area                      3,325 um2              3,334 um2
static drop (limit 1.0%)       0.48%                  0.65%
power at TT                    7.47 mW                7.29 mW
mutants caught                 83.3%                  90.0%
=============================  =====================  =====================

The strobe trees (from their ports, at SS, as the tree builder reports them)
reach 133 to 137 ps for ``hwck``, 95 ps for ``rck0`` and 86 to 89 ps for
``rck1``, each with under 4 ps of skew. The DRC figure counts no marker
beyond the 19,803 that stock blocks also show.

Open
----

- The pending rows of ``mrdb_lane`` for routing, parasitics, corners, slack,
  clocks, electrical, sdc, constrained, exceptions, power, ir, drc, lvs,
  gatesim, coverage and mutants now cover nothing and must go.
- ``record`` needs a whole run with ``--record`` and a commit of
  ``runs/signoff.csv``. It was not run, because the top's whole run held the
  lock.
- The ECO stage (``make lane-eco``) was tried once on a copy of the run 1
  layout (274 hold buffers, 524 nets routed again, no router violations). It
  was not needed for run 2 and has no sign-off run of its own.
- The flow's ``report_clock_skew`` counts the clock gates' pins as targets and
  reads about 100 ps of setup skew for core_clk. Sign-off, which counts
  registers only, reads 24.5 ps.
- Flat timing of the lanes inside the top, and the lane's Liberty against
  its layout, are left to the project's own checks.

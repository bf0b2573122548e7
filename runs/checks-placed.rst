Project checks on the placed netlists
=====================================

The first run of the project checks (see *Project checks*) read the placed
and scan-stitched netlists of both levels. Both flows were rewriting their
stages during the day, so the run read copies taken at one moment: the lane
placed at 06:24 and the top placed at 06:31. There is no clock tree at either
level in these files, so flat timing ran with ideal clocks and parasitics
estimated from each level's placement, while the clock-tree and duty checks
propagate clocks through nets that still drive every sink directly. The whole
set took about three minutes on two threads.

Results
-------

==================  ======  ======  ===================================================
check               passed  failed  figure
==================  ======  ======  ===================================================
check-scan          168     0       6 top chains of 202 flops, one of 199 and one of 65;
                                    lane chains of 284 and 277 flops
check-reset         139     0       no control signal unknown, ready after 149.7 ns
check-switch        2       12      simulated phases 454.5 ps in RTL and netlist, mux
                                    difference about -34 ns at SS (no tree)
check-flat          8       4       setup +63.7 ps (mr, SS), hold -5.8 ps (mr, FF) and
                                    -13.2 ps (shift, FF)
check-clocks        48      52      core insertion 60.9 to 119.8 ns at SS (no tree),
                                    strobes pass at FF and fail at SS
check-cells         4       0       no SLVT cell; lane 68.9%, top 22.7%, die 56.5%
check-cases         2       0       both judges fail on their bad inputs, as they must
==================  ======  ======  ===================================================

The four-state reset also passes on the synthesized netlists of both levels
(05:12 and 05:15), with the same 139 items.

The scan chains shift correctly, with the polarity that the netlist trace
predicts (top chains 6 and 7 and the lane's chain of 277 flops invert, the
others do not). The 20 lane chains are seen through each of the
eight lane instances, so the lane's own chains were shifted in all eight
copies.

Flat timing fails hold at FF in every mode. In MR and 1N the worst endpoints
are SRAM address pins, which want 60 ps at the fast corner:

.. code-block:: text

   u_sram_pc1_rd_a.u_macro/raddr_in[5] (fakeregfile_64x64)   60.0   54.2   -5.8 (VIOLATED)
   u_sram_pc1_rd_a.u_macro/waddr_in[1] (fakeregfile_64x64)   60.0   55.0   -5.0 (VIOLATED)

In shift mode the scan inputs of the APB read registers miss by 11 to 13 ps:

.. code-block:: text

   u_registers.response_rdata[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)   13.8    0.5  -13.2 (VIOLATED)
   u_apb_bridge.prdata[25]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)   13.7    0.9  -12.8 (VIOLATED)

Both are hold misses of a top that has had neither its clock tree nor hold
repair yet. A run on the top placed at 06:03 gave setup -35.8 ps at SS in MR
(``u_registers.response_error``), which later placements no longer show.

The clock checks measure a design without trees. The mux output drives
45,289 clock pins (every flop of the top and lanes and the SRAMs' ``rclk``
and ``wclk``), so insertion, skew and the mux's rise and fall difference
come out in nanoseconds. The strobe figures at SS (hwck 403 to 409 ps, rck1
up to 545 ps) are unbuffered too. The figures that mean something come from
the run on the top after its clock tree (see *Project checks on the top's
clock tree*).

The nets left without parasitics in the flat runs (about 550) are those of
the tie cells, a few unloaded outputs and some input ports. The estimates
give them no wire.

Failing on bad inputs
---------------------

Each check was seen to fail. Flat timing, clock trees and the duty figure
fail on the real placed design above. For the others:

- Scan: a copy of the lane netlist with one scan input (``SI`` of
  ``u_pc0_read.g_entry[28].stored[2]``) tied to 0 gave ``160 passed, 8
  failed``, one chain in each lane, for example ``FAIL scan-chain-18:
  scan_in[18] to scan_out[18] through 284 flops, not inverting; pattern never
  seen``. Traced from the cut netlist itself, the same chains end after 108
  flops with no scan output.
- Reset: a copy of the top netlist with ``core_rst_n`` of ``u_lane3`` tied
  high gave ``100 passed, 39 failed``: lane 3's enables were unknown from
  100.6 ns, its ``fifo_ready`` carried X into the top, STATUS read as
  ``0000000x`` and the simulator exited with 1.
- Clock switch: a copy of the RTL whose core mux requests a branch without
  waiting for the other branch's enable to fall (no break before make) gave
  a low phase of 11.5 ps at 1021.3 ns in the window of the switch to MR, and
  ``FAIL switch-rtl-to-mr-FF: 2327 phases, shortest high 454.5 and low 11.5
  ps simulated``. The window of the switch back stayed at 454.5 ps.
- Clock switch, timing side: ``tests/cases/mux_duty_skewed.log`` gives the mux a
  difference of -6.3 ps at SS, which leaves a high phase of 448.2 ps and
  fails. ``make check-cases`` runs it.
- SLVT: ``tests/cases/slvt_heavy_lane.def`` has two SLVT cells of four, which
  fails the lane (50.0%) and the die (48.5%).

The netlist and RTL copies are made from build outputs or by hand under
build/ and are not kept.

The scan check also failed once on its own fault. On the top placed at
06:31 it reported chain 149 with "no scan output", while the simulation saw
the pattern after exactly 284 cycles. Repair had put 16 buffers in a row
between lane 7's ``scan_out[1]`` and the port, and the trace gave up after 12
levels. It now searches 200 levels deep, and the chain passes.

Not run or not judged
---------------------

- No routed top exists yet, so ``make checks CHECK_FROM=final`` has not run.
  The clock-tree, duty and switch figures above say nothing about the
  design's trees.
- The simulations have no cell delays. A glitch that only delays make at the
  mux is not seen, and the duty figure from timing stands in for the delays.
- Utilization of each level is printed, not judged. The starting 54% and the
  aspect and channels are held by the floorplan check.
- The STATUS.slip bit was set after the switch to MR in the clock-switch
  bench (STATUS ``0000000d``), where the strobes change rate 60 ns after the
  CLK_CTRL write. The check does not judge it.

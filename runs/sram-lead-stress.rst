SRAM lead stress run at FF
==========================

The grade's lane constraints take the SRAM data as arriving no earlier than
100 ps after the lane's mean core clock arrival. The 70 ps cap on the SRAM
clock's lead (run record *SRAM clock lead at FF*) rests on the macro taking at
least 0.7 x 218 ps at FF, while every FF check so far timed it at the view's
218 ps less 10%, 196.2 ps (review item G-7). ``check-sram-stress`` now times
the flat 2.0 top at FF with the eight macro instances at 0.7 of the view's
delay (see *Project checks*, section SRAM stress run).

We derate the instances rather than write a scaled copy of the view. An
instance's derate takes the place of its library cell's, so only the eight
macros move and no second Liberty file has to follow the kit's. Each run
measures the macro once at a derate of 1 and again at 0.7, and fails unless
the two agree.

``make -k CHECK_FROM=release2 check-sram-stress check-sram-stress-cases`` ran
on the databases of run ``release-2.0`` in this build cache, which holds no
sign-off run. The top was therefore timed with the flow's final netlist and
the FF extraction of its last repair round, and the lane with its flow SPEF.
Lane means come out within 0.3 ps of run ``sram-clock-lead``, which read
sign-off's files (251.70 against 251.43 ps for lane 0). The two targets took
271 s with two threads, 176 s for the five stress runs (about 40 s each in
MR and 1N mode and 10 s in shift mode, 1 GB each) and 95 s for the cases.

Result
------

.. code-block:: text

   PASS  sram-scale-stress-mr9600-FF: 8 SRAMs, clock to data 152.6 ps from the view's 218.0 ps at 0.70, off by 0.00 ps at most
   PASS  flat-hold-stress-mr9600-FF: WNS 9.0 ps, TNS 0.0 ps
   PASS  sram-hold-from-stress-mr9600-FF: 512 paths from 8 SRAMs to 192 endpoints (0 outside the lanes), worst hold slack 155.7 ps (u_sram_pc1_wr_b.u_macro/rdata_out[51] to u_lane6/pc1_wr_slice_q[3]$_DFF_P_/D)
   PASS  sram-arrival-stress-mr9600-FF: earliest SRAM data 157.7 ps after the mean of u_lane6 (at _05471_/Y, to u_lane6/pc1_wr_slice_q[3]$_DFF_P_/D), limit 100 ps
   PASS  sram-hold-into-stress-mr9600-FF: 624 endpoints of 8 SRAMs, worst hold slack 35.7 ps (u_return.read_address[10]$_DFFE_PP_/QN to u_sram_pc1_rd_a.u_macro/raddr_in[4])
   30 passed, 0 failed

==========  ==============  ================  ================  ===============
run         flat hold (ps)  hold from macro   earliest data     hold into
                            (ps)              after mean (ps)   macro (ps)
==========  ==============  ================  ================  ===============
mr9600      9.0             155.7             157.7             35.7
mr8800      9.0             155.7             157.7             35.7
1n9600      9.0             155.7             155.9             35.7
1n8800      9.0             155.7             155.9             35.7
shift       9.0             155.7             154.0             35.7
==========  ==============  ================  ================  ===============

Every figure is set by one path, from ``u_sram_pc1_wr_b`` through the
``AO32x2`` select ``_05471_`` to lane 6. The macro's clock pin fires at
233.5 ps (early), 13.7 ps ahead of lane 6's mean of 247.2 ps, the macro
adds 152.6 ps and the select 18.8 ps, so the data leaves the top at
157.7 ps after the mean. The select is close to the 20 ps estimate. The whole
top's hold stays at 9.0 ps because its worst path does not go through a
macro. In shift mode the lanes' mean on ``scan_clk`` is 82 ps later, and the
macro's clock moves by about as much.

The same script with the macro at 0.9, the constraints' own early derate,
gave the figures every FF check had before (mr9600, run by hand):

=======================================  ===========  ===========
item                                     macro 0.9    macro 0.7
=======================================  ===========  ===========
macro clock to data (ps)                 196.2        152.6
hold from the macro (ps)                 199.3        155.7
earliest data after the lane mean (ps)   201.3        157.7
hold into the macro (ps)                 35.7         35.7
=======================================  ===========  ===========

Both figures fall by exactly the 43.6 ps that the macro loses. The bound
leaves 57.7 ps in MR mode and 54.0 ps in shift mode, so it would fail with
the macro under 0.45 of its view at FF, or with the SRAM clock a further
54 ps early. That agrees with the 70 ps cap on the midway lead.

Bad inputs
----------

``check-sram-stress-cases`` takes the first run and breaks one thing in each
case.

.. code-block:: text

   FAIL  sram-arrival-fast-macro-FF: earliest SRAM data 70.5 ps after the mean of u_lane6 (at _05471_/Y, to u_lane6/pc1_wr_slice_q[3]$_DFF_P_/D), limit 100 ps
   FAIL  sram-hold-from-long-clock-FF: 512 paths from 8 SRAMs to 192 endpoints (0 outside the lanes), worst hold slack -152.8 ps (u_sram_pc0_wr_b.u_macro/rdata_out[21] to u_lane2/pc0_wr_slice_q[5]$_DFF_P_/D)
   FAIL  sram-parasitics-missing-FF: parasitics of the lane 'build/checks/release2/sram_stress/cases/missing.spef' not found
   PASS  sram-stress cases: each bad input fails

The macro at 0.3 takes 65.4 ps and fails the arrival alone (hold from the
macro keeps 68.5 ps). The lane's ``core_clk`` input wire ten times as long
puts the lane means at 527.6 to 543.3 ps, about 288 ps later, and fails hold
from the macro, the arrival and the whole top's hold. A factor of 6, as
check-sram-lead's case uses, moves the lanes by about 123 ps (run
``sram-clock-lead``) and would leave hold from the macro passing.

Two more inputs were seen to fail by hand, on a copy of the script in
``/tmp``: the derate set late only, where the scale item fails with the
macro still at 218.0 ps (off by 65.40 ps), and a cap of two paths per
endpoint, where all 192 endpoints reach the cap.

Unchecked
---------

- The arrival is read at the top's driver of each lane pin, which leaves out
  the wire to the pin. On the worst path that wire and the lane's input wire
  together take 3.3 ps.
- The macro's setup and hold checks keep the view's values, and its output
  slew is not scaled.
- The stress run is at FF only, and not with sign-off's own netlists and
  extraction.
- Neither ``make signoff`` nor the whole ``checks-release2`` was run with the
  two new targets in it.

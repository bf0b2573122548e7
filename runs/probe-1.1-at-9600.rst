Release 1.1 timed at 833 ps
===========================

Before laying out the 9600 grade we timed release 1.1's routed layout at the
grade's MR period, to see which classes of path miss and by how much. The run
read the hand-off netlists of both levels of release 1.1 and sign-off's SS
extraction of each (the lane's once for each of the eight instances), and
timed the top flat at SS in MR mode with the grade's top constraints
(``constraints/mrdb_mr_9600.sdc``: 833 ps, 32 ps of setup uncertainty, port
budgets of 305, 295 and 370 ps, 5% OCV) and propagated clocks. As in the flat
check, the port budgets count from the mean clock arrival, and each crossing
between a lane's strobe clocks and the core clock is bounded to one period
without clock latency and has no hold check.

.. code-block:: text

   INFO  mode mr (constraints/mrdb_mr_9600.sdc), corner SS, propagated clocks, parasitics of the top build/handoff/spef/mrdb_ss.spef, of each lane build/handoff/spef/mrdb_lane_ss.spef
   WNS -50.45631408691406 TNS -3589.3179779052734

==========================  ====================  ============
flat, MR, SS                909 ps, release-1.1   833 ps
==========================  ====================  ============
setup WNS                   +18.2 ps              -50.5 ps
setup TNS                   0                     -3,589 ps
failing endpoints           0                     237
==========================  ====================  ============

Each lane has 22 to 34 failing endpoints, in four classes. The host outputs,
the command bus, the decoder's rank fields and the lane outputs pass.

=============  =====================================================  ==========
class          failing endpoints                                      worst (ps)
=============  =====================================================  ==========
SRAM read      ``pc1_wr_slice_q`` 5, ``rd_slice_q`` 8,                -50.5
               ``pc0_wr_slice_q`` 1
rank tables    ``rank_address`` of ``u_pc1_read`` 40,                 -35.1
               ``u_pc1_write`` 32, ``u_pc0_write`` 64,
               ``u_pc0_read`` 32
PC outputs     ``pc1_wdata`` 6, ``pc1_wdata_en`` 1, ``pc0_wdata`` 5,  -34.8
               ``pc0_wdata_en`` 1
capture FIFOs  entries of rck0 23, rck1 11, hwck 8                    -20.2
=============  =====================================================  ==========

The worst path runs from ``u_sram_pc1_wr_b`` to ``pc1_wr_slice_q[5]`` of
lane 0. The SRAM clock fires 78.5 ps after the capturing register's (507.0 ps
less 384.4 ps and 44.1 ps of common path), the macro takes 239.8 ps (218 ps
and the 10% derate), nine band buffers from the east SRAM column take
364.0 ps, and two hold buffers in the lane another 67.6 ps:

.. code-block:: text

   239.8  746.8 v u_sram_pc1_wr_b.u_macro/rdata_out[5] (fakeregfile_64x64)
    36.1  782.9 v _05712_/Y (AO32x1_ASAP7_75t_L)
   ...
    40.0 1146.9 v rebuffer2759/Y (BUFx3_ASAP7_75t_L)
    42.3 1189.2 v u_lane0/input1074/Y (BUFx2_ASAP7_75t_R)
    38.6 1227.9 v u_lane0/hold1620/Y (BUFx2_ASAP7_75t_R)
    29.0 1256.8 v u_lane0/hold1621/Y (BUFx2_ASAP7_75t_R)
   -50.5   slack (VIOLATED)

The hold buffers are there because release 1.1's lane constraints take the
SRAM data as early as 0 ps. The rank-table paths start at ``mode_mr_q``
(SDFHx2, LVT), fan out to 42 table selects and pass five FAx1 carry stages
in RVT (354.5 ps), 773 ps from clock to D on lane 3. On ``pc1_wdata[0]`` the
lane takes 218.2 ps to its pin and six band buffers of the top about 278 ps
to the PC1 pin half a die away. The capture FIFO inputs carry the lane's hold
delay, seven buffers and 261.7 ps on lane 7's ``pc0_rdata[60]``.

The run decided the plan of the grade (*MRDB core plan*, section Speed grade
9600): the lane takes the SRAM data from 100 ps at the earliest, the band wire
is sized for the grade, and ``mode_mr_q`` gets levers of its own.

Unchecked
---------

Hold, 1N mode and the FF corner were not timed. The split of the clock terms
of the rank-table and PC output paths was not reported. A second report on
the capture FIFO entries named no pin, so their path above is taken from the
run's report of every failing endpoint, made again from the same inputs. The
repeat gave the same WNS and TNS and the same endpoint list.

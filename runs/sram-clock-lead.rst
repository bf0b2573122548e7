SRAM clock lead at FF
=====================

The grade's lane constraints take the SRAM data as arriving no earlier than
100 ps after the lane's mean core clock arrival. That rests on the SRAM
clock pins firing at most 70 ps ahead of that mean at FF (review item G-7),
and until now no check judged it. ``check-sram-lead`` now does, on the flat
2.0 top (see *Project checks*, section SRAM clock lead).

``make -k CHECK_FROM=release2 check-sram-lead check-sram-lead-cases`` ran
on the databases of run ``release-2.0``, with sign-off's netlists of both
levels and its FF extraction, in MR mode at 833 ps. The two targets take
about 25 s together.

Result
------

.. code-block:: text

   INFO  u_lane0: 5511 registers, mean arrival 251.43 ps (245.2 to 257.2 ps)
   INFO  u_sram_pc1_rd_a.u_macro: clock pins at 248.31 ps, lead 3.1 ps over u_lane0
   PASS  sram-lead-mr9600-FF: 8 SRAMs, worst lead 3.1 ps (u_sram_pc1_rd_a.u_macro over the mean of u_lane0), limit 70 ps

The lane means run from 239.07 ps (lane 5) to 251.43 ps (lane 0), so lane 0
sets every SRAM's lead. The SRAM pins sit between 248.3 and 255.2 ps, each
behind its own ``BUFx8`` from the top's tree.

==========================  ================  =========
SRAM                        clock pins (ps)   lead (ps)
==========================  ================  =========
``u_sram_pc0_rd_a``         248.51            +2.9
``u_sram_pc0_rd_b``         248.40            +3.0
``u_sram_pc0_wr_a``         255.22            -3.8
``u_sram_pc0_wr_b``         250.01            +1.4
``u_sram_pc1_rd_a``         248.31            +3.1
``u_sram_pc1_rd_b``         253.28            -1.9
``u_sram_pc1_wr_a``         250.84            +0.6
``u_sram_pc1_wr_b``         251.62            -0.2
==========================  ================  =========

Arrivals are from the core clock edge at the PLL pin, midway between early
and late. The leads are within 7 ps of each other and 67 ps inside the cap,
so the 2.0 tree gives the SRAM clock almost no lead. Run by hand, the same
script gave the same leads to 0.1 ps in 1N mode at FF (every arrival
1.6 ps earlier), and at SS a worst lead of -14.1 ps, where the SRAMs fire
after the lanes.

Bad inputs
----------

``check-sram-lead-cases`` scales the lane's ``core_clk`` net (from the pin to
``clkbuf_0_core_clk/A``) six times in resistance and capacitance with
``long_wire.py``, and points the lane's parasitics at a file that does not
exist. Both fail for their own reason.

.. code-block:: text

   FAIL  sram-lead-long-clock-FF: 8 SRAMs, worst lead 126.1 ps (u_sram_pc1_rd_a.u_macro over the mean of u_lane0), limit 70 ps
   FAIL  sram-lead-missing-FF: parasitics of the lane 'build/checks/release2/sram_lead/cases/missing.spef' not found

=========================  ==============  ==============
item                       release 2.0     lane clock x6
=========================  ==============  ==============
lane 0 mean (ps)           251.43          374.42
lane 5 mean (ps)           239.07          362.23
worst lead (ps)            +3.1            +126.1
verdict                    PASS            FAIL
=========================  ==============  ==============

The SRAM pins do not move, and the lanes move by 123.0 to 128.9 ps. While
the case was chosen, a factor of 4 gave a lead of 61.9 ps, which passes, and
5 gave 91.2 ps. The case takes 6, so that it still fails on a layout whose
leads are up to 50 ps lower. Three further inputs were seen to fail by hand:
a top SPEF without the net of ``u_sram_pc1_rd_a``'s clock pins (clock net
without parasitics), the MR constraints read as 1N mode (no lane register of
``core_clk_1n``), and a netlist that does not exist.

Unchecked
---------

The 70 ps cap rests on estimates (the macro at 0.7 x 218 ps at FF and the
select at about 20 ps), and the check-flat stress run at FF with the macro
at 0.7 is still not written. The check compares midway arrivals, as the
lane's mean does, and leaves the 5% derate between an early SRAM pin and a
late lane register to the top's sign-off and check-flat at FF. Neither
``make signoff`` nor the whole ``checks-release2`` was run with the two new
targets in it. They were run on their own against the release build.

Core mux duty cycle on the routed top
=====================================

The routed 151-row top failed the clock switch at SS with a low phase of
448.0 ps, because the fall at ``u_core_mux.u_scan_mux.u_mux/Y`` came up to
6.50 ps after the rise. That figure belongs to ``core_clk_1n``. The MR path
gave +3.05 ps, but the check holds the differences of both PLL pins against
the 454.5 ps phases of the switch, so the 1N path decides it.

Cause
-----

We traced both paths arc by arc in the flat top with sign-off's extraction of
the final layout (``build/signoff/mrdb/parasitics``), one corner and one mode
a session. Fall minus rise at SS, late, in ps, where the fall is the one
caused by the PLL pin's falling edge:

=====================================  ==========  ==========
pin                                    MR          1N
=====================================  ==========  ==========
PLL port buffer ``/A``                 -0.17       -0.18
PLL port buffer ``/Y`` (BUFx8_L)       +4.10       +4.07
``u_gate_*.u_icg/GCLK``                +1.91       +1.91
``u_clock_or.u_branch*/Y``             +7.27       +7.15
``u_clock_or.u_join/Y``                +3.29       +5.08
``u_scan_mux.u_pick0/Y``               +7.10       +10.30
``u_scan_mux.u_mux/Y``                 +3.05       +6.50
=====================================  ==========  ==========

Two things add up. The ``BUFx8_ASAP7_75t_L`` that the place script puts on
each PLL port gives +4.3 ps on its own, which no stage behind it takes back.
The 1N branch then enters the join on pin B, whose input-rise-to-output-fall
arc is slower than pin A's, and that leaves 1N 3.4 ps behind MR. The routed
wires are not the cause. The nets inside the mux carry 0.01 to 0.19 fF of
wire, and without the port buffer the routed mux gives about what the
synthesized one gave (-1.6 ps MR and +1.9 ps 1N at SS, on a copy of the
netlist and SPEF with the buffer taken out).

Before touching the layout we tried the candidates on copies of the routed
netlist and SPEF, with ``replace_cell`` on the port buffers. Late values at SS:

===================================================  ==========  ==========
variant                                              MR          1N
===================================================  ==========  ==========
as routed (BUFx8_L)                                  +3.05       +6.50
1N clock on pin B of its branch stage                +3.05       +2.13
no port buffer                                       -1.56       +1.92
no port buffer, 1N on pin B                          -1.56       -2.47
BUFx6f_L, 1N on A (unchanged)                        +0.39       +3.84
BUFx6f_L, 1N on pin B                                +0.39       -0.52
BUFx12f_L, 1N on pin B                               +0.32       -0.57
BUFx4_L, 1N on pin B                                 +3.11       +2.19
BUFx8_R, 1N on pin B                                 +5.43       +4.51
===================================================  ==========  ==========

The plain BUFx4 and BUFx8 cells are the worst at about +4 to +6 ps, and the
``f`` buffers sit near +2 ps. Neither change alone leaves much margin.

Fix
---

- ``cell_clock_or2_balanced`` takes ``clk1`` on pin B of ``u_branch1`` and
  the enable on pin A. The 1N clock then passes pin B at both stages of the
  OR, once on each edge, and the pin's own difference cancels. The function
  is unchanged, and the top's synthesis differs from the last one only in
  these two pins.
- The place script gives the two PLL ports a ``BUFx6f_ASAP7_75t_L``
  (``pll_port_buffer`` in the top settings) in place of the BUFx8_L that the
  other clock ports keep, and marks both buffers don't-touch together with
  the mux's NAND2x2 stages. Sign-off's ``port_buffers`` item still passes,
  because every port still meets a buffer first.

The top was run again from synthesis to final in this build (10 min), and
sign-off's extraction was taken of the new final layout
(``signoff run signoff/mrdb.toml --only parasitics``). The lane's synthesis
and floorplan ran again because they follow the top's netlist, and gave the
same netlist and floorplan bit for bit, so the lane's final DEF, LEF and
Liberty are those it was signed off with.

Results
-------

``make CHECK_FROM=final check-switch`` on the new layout, with sign-off's
extraction of the top, passes 14 of 14 items:

.. code-block:: text

   PASS  switch-netlist-to-mr-SS: 2499 phases, shortest high 454.5 and low 454.5 ps simulated, with -0.77 / +0.61 ps from timing 453.7 and 453.9 ps (limit 450)
   PASS  switch-netlist-to-1n-SS: 1255 phases, shortest high 454.5 and low 454.5 ps simulated, with -0.77 / +0.61 ps from timing 453.7 and 453.9 ps (limit 450)

Fall minus rise at the mux output, early and late, in ps (limit 4.5 either
way), and the check's shortest high and low phase in ps, taken over both
modes (limit 450):

======  ======================  ======================  ==============  ======================  ======================  ==============
corner  before, MR              before, 1N              before, phases  after, MR               after, 1N               after, phases
======  ======================  ======================  ==============  ======================  ======================  ==============
SS      +3.16, +3.05            +5.91, +6.50            457.6, 448.0    +0.61, +0.23            +0.15, -0.77            453.7, 453.9
TT      +1.29, +1.47            +3.22, +4.04            455.8, 450.5    +0.32, +0.47            -0.23, +0.03            454.3, 454.0
FF      +0.49, +0.64            +2.28, +2.66            455.0, 451.8    +0.19, +0.35            -0.27, -0.09            454.2, 454.1
======  ======================  ======================  ==============  ======================  ======================  ==============

"Before" is the final layout of run ``signoff-151``, "after" this one, both
with sign-off's extraction of the top. On the new layout the port buffer
gives +2.06 ps at SS and the clock gate brings it to -0.79 ps (MR), and the
four NAND2x2 stages end within 0.8 ps of zero.

``signoff run signoff/mrdb.toml --only slack,clocks,electrical -j 2`` on the
new layout passes all three checks (60, 21 and 19 items), with setup
+39.9 ps and hold +11.4 ps against +10.1 ps and +12.6 ps in run
``signoff-151``. The flow's own timing after the sign-off ECO round is
+40.5 ps setup and +11.4 ps hold (MR, SS and FF).

The bench (``make bench``), whose sources include the cell models of the
top's clock path, passes its twelve runs on the new RTL, ``clock_switch``
among them.

Not run or not judged
---------------------

- No whole sign-off run was made on this layout, so DRC, LVS, IR, power, the
  gate simulation, equivalence and the record are not judged. The setup and
  hold figures moved by more than 2% from ``signoff.csv``, so the record
  check will ask for a new record.
- ``check-scan``, ``check-reset``, ``check-flat``, ``check-clocks`` and
  ``check-cells`` were not run on this layout.
- The variants in the second table are estimates on the old routes. Only
  the last row of each corner in the results was laid out and routed.
- The check picked the lane's SPEF from the lane flow
  (``build/mrdb_lane/final/mrdb_lane.spef``) rather than sign-off's, because
  its file list comes out of ``ls`` in name order. This does not touch the
  mux, which lies in the top.

Lane sign-off
=============

The whole sign-off of the lane (``signoff run signoff/mrdb_lane.toml
--record``) passed on the routed lane of run ``lane-first-route`` (run 2),
with the RTL of commit 5d59f64 and the testbench, constraints and open items
of commit b3272a9. It ran in 8.6 minutes with the top's sign-off beside it,
and wrote the lane's rows of ``runs/signoff.csv``, which later runs compare
against. The lane has no open item.

.. image:: mrdb_lane_routed.png
   :width: 40%
   :alt: routed lane

.. code-block:: text

   PASS  slack        63 of 63 items passed, 101 s
   PASS  clocks       33 of 33 items passed, 332 s
   PASS  drc          3 of 3 items passed, 347 s
           note: the deck ran on 36 of the die's 55 windows; --seed draws others
           note: 19803 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 381 s
   PASS  mutants      2 of 2 items passed, 430 s
   PASS  power        7 of 7 items passed, 497 s
   PASS  ir           2 of 2 items passed, 515 s
   figures: synth_cells=14729 die_area_um2=4642 cell_area_um2=3333.8 power_mw=7.2854
            period_ns=0.909 setup_slack_ns=0.031678 hold_slack_ns=0.008554
   SIGNOFF PASS mrdb_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Two mutants of the lane's draw survive, within the bar (28 of 30): an entry
clock gate clocked on the inverted core clock, which writes the same value
half a cycle early, and a strobe-domain reset released without its
synchronizer, which only metastability tells apart. Neither can show at a
port in simulation.

The DRC deck ran on a sample of windows, as the sign-off does for a die of
this size, so markers outside those 36 windows are not judged. The IR check
feeds the lane over its M6 pins with ideal supplies, and the drop of the top
grid above it is judged at the top.

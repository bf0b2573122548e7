Sign-off of both levels on the 151-row floorplan
================================================

Whole ``signoff run`` of the lane and then of the top, each with
``--record``, in the main build at commit 40e5bb0 (lane record) and
40e5bb0 (top record); the records are in ``signoff.csv``. Not a run from a
clean checkout.

.. code-block:: text

   SIGNOFF PASS mrdb_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: die_area_um2=4284.1 cell_area_um2=3470.2 power_mw=8.3335 setup_slack_ns=0.054516 hold_slack_ns=0.008473
   SIGNOFF FAIL mrdb (not signed off): 29 passed; failed: record
           fail pending/*: nothing fails under the pending row mrdb:record: remove the row
   figures: die_area_um2=50808 cell_area_um2=1652.3 power_mw=98.568 setup_slack_ns=0.010071 hold_slack_ns=0.012606

The top's only failure is its own pending row for the record, which that run
wrote; the row is removed. The lane took 5 min 40 s and the top 11 min 18 s.
Before the second ECO round on sign-off's parasitics, the top's whole run
missed setup by 28.3 ps on pc1_rdata[15] into lane 1 and passed all else,
with DRC, LVS and IR (VDD and VSS about 1.1%, limit 1.5%) clean.

The project's checks on this layout (``make CHECK_FROM=final checks``):
scan shift through all 168 chains passes, the four-state reset passes, and
the clock switch fails at SS only, 448.0 ps against 450 ps, with the routed
mux's rise and fall difference (+3.05 ps early, +6.50 ps late). The run
stopped there, so flat timing, clock insertion and the cell checks were not
run on this layout.

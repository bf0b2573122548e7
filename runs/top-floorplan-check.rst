Floorplan check on a broken top
===============================

``flow/checks/floorplan.py`` holds a placed top or lane to the floorplan and
scan targets. To see it fail, we ran it on a copy of the placed top's DEF
(run 4 of `Top: first placement <top-first-placement.rst>`_) with three
faults put in by hand: ``u_lane4`` moved 2 um east, ``u_sram_pc0_wr_a`` turned
from MY to R0, and the ``pc1_wdata[7]`` pin moved to the west edge. The copy
is 4 MB and made from a build output, so it is not kept in the project.

.. code-block:: text

   FAIL  top-lane-order: lane 0 at the west, lanes in order, no overlap
   FAIL  top-channels: gaps west to east 0.000 0.000 0.000 0.000 13.664 -2.000 0.000 0.000 2.808 um, limit 12
   FAIL  top-sram-pc0_wr: a N at x 34.78, b N at x 69.07, pins facing False, west of centre True, in band True
   FAIL  top-pin-sides: 1 pins on a wrong edge, 0 unplaced, first pc1_wdata[7]
   FAIL  top-pin-pc-halves: PC0 pins west of PC1 pins
   32 passed, 5 failed

Each fault was caught, and the script exited with 1. On the unbroken DEF the
same command gives 37 passed, 0 failed.

The check also failed on real inputs while it was written. On the first
placed top it found three logic cells of the core mux's request logic just
below the mux fence in the centre channel, which led to the rule that the
channel is plain below the mux and that the mux's own glue may stand within
6 um of the PLL pins. It found every top chain "not reached" until it
followed chains through the buffers and inverters that repair puts between
a flop's QN and the next SI, and on the lane it failed the outline (92.880 um
tall against a slot of 92.340 um) when it was given the slot of an older lane
netlist, which is why ``make check-lane`` now takes the slot from the same
outline script as the top.

The scan part was seen to fail only in that way: no chain over 300 flops was
built to test it.

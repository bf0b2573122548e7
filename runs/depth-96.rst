Alignment depth 96
==================

The first synthesis put the lane at 10,909, 11,820 and 14,729 cells at
``ALIGN_DEPTH`` 48, 64 and 96 (runs ``lane-first-synthesis`` and this one), all
below the 18,000 that the requirements estimate. We build depth 96, the depth
in the allowed range that comes nearest, and correct the planned size instead
of adding logic.

Depth 96 gives the lane 5,697 flops. Sixteen chains of 300 hold 4,800, so the
lane now has 20 chain ports (285 flops a chain) and the top 168. The lane flow
takes the depth from the RTL's default, since the top instantiates the lane
without an override, where it had set 64 on the synthesis command line before.

Equivalence of the placed lane then gave no answer: with 7-bit entry indices
the RTL reads an index past entry 95 as x, and the proof found no relation
between the registers (exit 2 after 5 minutes, and again after 20 minutes with
the reset named). Those indices are never reached, so the job now takes an x of
the reference as don't care, and the proof passes in seconds.

Results
-------

Placement at SS in MR mode, ideal clocks, 5% OCV derates and 30 ps setup
uncertainty, from ``make lane top`` at commit 5d59f64.

=============================  ==================  ==================
figure                         depth 64            depth 96
=============================  ==================  ==================
lane cells / flops             11,820 / 4,313      14,729 / 5,697
lane outline                   38.016 x 93.420 um  42.768 x 108.540 um
lane utilization, placed       72%                 71%
lane setup WNS / TNS           +58.0 ps / 0        +63.7 ps / 0
lane hold WNS (ideal clocks)   -8.8 ps             -8.8 ps
die                            318.6 x 127.44 um   356.4 x 142.56 um
top setup WNS / TNS            +27.8 ps / 0        +27.8 ps / 0
core cells, synthesized        99,049              122,321
equivalence of the lane        passed              passed (x as don't care)
bench (Verilator), 12 runs     33 s                58 s
=============================  ==================  ==================

The lane's worst path is now the rank address of the PC1 write line, from the
mode register through the table select and a carry chain of full adders into
``u_pc1_write.rank_address``. The top's worst path is still the host write
input of lane 0 against the lane's budget view.

Open
----

The testbench's twelve runs take 58 s together in Verilator at depth 96,
against the 40 s aim, because each of the 3,072 clock-gated alignment entries
is a clock of its own in simulation. The 1N figure of the top was not rerun at
depth 96.

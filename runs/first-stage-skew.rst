First-stage skew
================

Each capture FIFO samples bit 0 of its write pointer at a falling first stage
and its Gray bits at rising ones. The estimate's error bound counts 15 ps of
skew between those inputs. ``make CHECK_FROM=final check-first-stage`` times
the routed lane at SS and FF (TT reported only) with sign-off's extraction,
propagated clocks and the MR constraints, and judges the six pairs of
transitions that one strobe edge makes, late against late and early against
early. ``check-first-stage-cases`` runs it on a SPEF copy with hwck's Gray
bit 1 wire scaled 200 times in resistance and capacitance (30 times left the
release layout's hwck within 15 ps), a netlist with rck1's falling stage renamed and
a missing SPEF, and each fails for its own reason.

Cause
-----

On the routed lane the Gray bits reach their stages through the pointer
flop's QN, an inverter and two or three hold buffers (``hold1743`` to
``hold2561``), which hold repair adds in shift mode because the rising stages
capture on the same ``scan_clk`` edge as the pointer flops, about 50 ps later
in the core tree. The falling stage captures half a scan period later and
gets none. It also shares the inverter that drives the pointer logic (five
to seven loads, 65 to 121 ps slew at SS), so bit 0 arrives early on rck0 and
rck1. On hwck the two effects cancel by chance.

.. code-block:: text

   FAIL  first-stage-skew-u_fifo_rck0-SS: skew -52.3 ps (bit 0 fall against Gray bit 1 fall, early), limit 15 ps
   FAIL  first-stage-skew-u_fifo_rck1-SS: skew -37.9 ps (bit 0 fall against Gray bit 2 fall, early), limit 15 ps

Fix tried
---------

After hold repair on the global routes, the router's script gives each
falling stage an inverter of its own on bit 0's QN, placed on the stage, and
then ``BUFx2_ASAP7_75t_R`` buffers one at a time while each lowers the late
skew at SS (0, 2 and 1 buffers). A first try with buffers alone behind the
shared inverter gave 13.3, 18.0 and 30.8 ps at SS, because a buffer after the
slow inverter costs up to 54 ps.

=============  ===========  ===========  ===========  ===========
FIFO           before, SS   after, SS    before, FF   after, FF
=============  ===========  ===========  ===========  ===========
u_fifo_hwck    +12.9        -21.0        +5.2         -10.2
u_fifo_rck0    -52.3        -10.1        -22.7        -4.0
u_fifo_rck1    -37.9        -22.3        -14.8        -7.8
=============  ===========  ===========  ===========  ===========

Skew in ps, bit 0 less the Gray bit, worst pair. At TT the after figures are
-14.0, -5.4 and -12.1 ps.

Open
----

hwck and rck1 still fail at SS, on early arrivals. The script's balancing
measures late arrivals only, from the global routes, because the timer gives
no early path across the strobe-to-core hold exception in that session. The
lane with this change was not signed off, and the top was not rebuilt. The
core clock skew between the rising stages and the falling stage's inverter is
in neither term of the bound (the inverter itself read 12.5 to 12.9 ps at SS,
against the 10 ps estimate).

On the integrated lane
----------------------

With the falling stage's reset tied off and the lane's hold margin at 16 ps
(run ``s1-integration``), the same check on the routed lane gives:

.. code-block:: text

   FAIL  first-stage-skew-u_fifo_hwck-SS: skew 22.3 ps (bit 0 fall against Gray bit 1 rise, late), limit 15 ps
   PASS  first-stage-skew-u_fifo_rck0-SS: skew -10.8 ps (bit 0 fall against Gray bit 1 fall, late), limit 15 ps
   PASS  first-stage-skew-u_fifo_rck1-SS: skew 13.2 ps (bit 0 fall against Gray bit 1 rise, late), limit 15 ps
   PASS  first-stage-skew-u_fifo_hwck-FF: skew 9.5 ps (bit 0 fall against Gray bit 1 rise, late), limit 15 ps

hwck stays 7.3 ps over at SS and is listed in ``signoff/pending``. At TT it
reads 14.1 ps.

Chain search
------------

The release lane still failed on rck0 at SS (24.5 ps on sign-off's
extraction, 23.6 ps on the flow's SPEF, bit 0 fall against Gray bit 1 rise,
late). The previous fix added whole ``BUFx2`` steps of 15 to 20 ps while
each lowered the late skew at SS, and judged nothing else. On rck0 bit 0 had to
fall about 10 ps earlier, which no whole step gives. Its Gray bits also
spread by 21 ps among themselves at SS (bit 1 rises at 292.4 ps, bit 2 falls
at 313.6 ps), which leaves bit 0 a window of only 9 ps.

The router's script now tries every chain on the falling stage's own
inverter: ``INVx1``, ``INVx2`` or ``INVx3``, 0 to 5 buffers, and a last
buffer of ``BUFx2``, ``BUFx3``, ``BUFx4``, ``BUFx4f`` or ``BUFx5``, each cell
in RVT or LVT (306 chains). Each chain is scored as the check scores it, by
the largest difference over the six pairs, late against late and early against
early, at SS and FF, from the timer's arrivals in the session's two corners.
Where no chain comes within 8 ps, one Gray bit may also get a buffer before
its stage (``BUFx2`` or ``BUFx4f``, RVT or LVT), which narrows the Gray bits'
spread. Below the strobe's tree, bit 0's path and each Gray bit's path share
no cell, so the chains and the Gray buffers are timed apart and every
pairing is scored. The search grows and resizes the chain in place and
stacks the new cells on their stage without wires, which makes bit 0 up to
5 ps early. The six best candidates are therefore legalized, routed
globally and timed again, each in a trial that is taken back, and the best
of them is built. The route stage takes about 54 s instead of 17 s.

.. code-block:: text

   u_fifo_hwck: first-stage skew -74.9 ps, 8.2 ps with INVx2_L and 3 buffers (last BUFx4f_R) (SS late 8.2, early -8.2, FF late 2.6, early -1.9; 306 chains, 12 Gray options, 6 routed)
   u_fifo_rck0: first-stage skew -115.4 ps, -10.0 ps with INVx2_L and 4 buffers (last BUFx4f_R), BUFx2_L on Gray bit 1 (SS late -10.0, early -9.8, FF late -4.9, early -4.9; 306 chains, 12 Gray options, 6 routed)
   u_fifo_rck1: first-stage skew -118.2 ps, -11.7 ps with INVx1_R and 4 buffers (last BUFx4f_R) (SS late -11.7, early -11.1, FF late -3.5, early -3.4; 306 chains, 12 Gray options, 6 routed)

   PASS  first-stage-skew-u_fifo_hwck-SS: skew 9.9 ps (bit 0 fall against Gray bit 2 rise, late), limit 15 ps
   PASS  first-stage-skew-u_fifo_rck0-SS: skew 9.5 ps (bit 0 fall against Gray bit 2 rise, late), limit 15 ps
   PASS  first-stage-skew-u_fifo_rck1-SS: skew -10.0 ps (bit 0 rise against Gray bit 0 fall, early), limit 15 ps

The first two columns are on the flow's SPEF of the same lane built before
and after the change. The last two are on sign-off's extraction of the new
lane (``signoff run --only parasitics,slack``).

=============  ==========  ==========  ==========  ==========  ==============  ==============
FIFO           before, SS  after, SS   before, FF  after, FF   sign-off, SS    sign-off, FF
=============  ==========  ==========  ==========  ==========  ==============  ==============
u_fifo_hwck    +14.4       +8.9        +4.7        +2.9        +9.9            +3.3
u_fifo_rck0    +23.6       -10.5       +8.6        -5.1        +9.5            -4.6
u_fifo_rck1    -12.9       -11.6       -3.9        -3.8        -10.0           -3.5
=============  ==========  ==========  ==========  ==========  ==============  ==============

Skew in ps, bit 0 less the Gray bit, worst pair. All six judged items pass
on both extractions, and the bad-input cases still fail. At TT the figures
on sign-off's extraction are 5.6, -6.3 and -5.2 ps. The global routes
foretold the flow's figures within 0.7 ps and sign-off's within 2 ps.

The lane's timing holds. The flow's final report gives setup +48.7 ps at SS
and hold +8.5 ps at FF (+48.9 and +7.8 before). Sign-off's slack check
passes all 63 items, with setup +44.1 ps in MR and 1N at SS, shift setup
+4.73 ns, and hold +8.1 ps at FF in every mode (release lane +44.0 and
+7.3 ps).

Unchecked
---------

Only the parasitics and slack checks of sign-off were run on this lane, so
the rest of its sign-off, the top built on its new views and flat timing
across the hierarchy are not run. The worst FIFO sits 5 ps inside the
limit at SS. The search keeps the smallest skew that it finds and holds no
margin of its own, so a change in the lane's placement can still move a FIFO
across the limit.

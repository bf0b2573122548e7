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

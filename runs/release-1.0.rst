Release 1.0
===========

Run ``release-1.0`` is one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit b6a1832, with ``build/`` an empty cache folder, and
then ``signoff run --release`` of both levels on the same databases, each
into a folder of its own. The make took 37 min 35 s on 8 threads: both
levels from synthesis to GDS (about 11 minutes), the lane's whole run
(4 minutes), the top's (13 minutes) and the project's checks. The release
runs took 8 and 13 minutes.

Two earlier attempts did not count. The first asked for ``--release
--record`` in one run, which sign-off refuses ("write it in a run of your
own"). The second, on commit 6ea209a, gave a die of 530 rows (51,194 um2),
because the outline was still derived from the synthesized area, which the
live-switch RTL had raised. The top's goals check failed on it, and the die
is now the freeze outline of 528 rows (commit b6a1832).

Verdicts
--------

.. code-block:: text

   make signoff (record)
   SIGNOFF OPEN mrdb_lane (not signed off): 24 passed; open: power, ir
   SIGNOFF OPEN mrdb (not signed off): 28 passed; open: levels
   signoff run --release
   SIGNOFF FAIL mrdb_lane (not signed off): 25 passed; failed: power, ir
   SIGNOFF FAIL mrdb (not signed off): 29 passed; failed: levels

The lane's power check refuses the MR workload:

.. code-block:: text

   fail period/scan_clk: the workload test=workload runs scan_clk at 0.909 ns, and
   the mode mr signs it off at 10 ns; pass the bench that period in power.workload

The top now drives each lane's ``scan_clk`` pin from the core tree (run
``s1-integration``), so in MR mode it toggles at the core rate, while the
locked limits sign off every clock that the MR constraints leave unnamed at
10 ns. IR needs that power and is not judged. The top's ``levels`` fails only
because the lane's report does. Both items stand in ``signoff/pending``; the
fix, a gate with ``scan_mode`` on each lane's ``scan_clk`` pin at the top, is
not built.

Figures
-------

==========================  ==============  ==============
figure                      lane            top
==========================  ==============  ==============
setup slack, SS             +44.0 ps        +28.9 ps
hold slack                  +7.3 ps         +11.7 ps
die                         4,284.1 um2     50,808 um2
cell area                   3,511.5 um2     1,646.2 um2
synthesized cells           14,862          4,494
wire length                 105,720 um      264,217 um
static IR drop              not judged      1.07%
power, MR workload          refused         31.9 mW
DRC, LVS                    pass            pass
bench, gates, mutants,      pass            pass
coverage
==========================  ==============  ==============

The top's power counts the lanes and SRAMs as their Liberty views state
(25.1 mW of the 31.9 mW).

Project checks
--------------

.. code-block:: text

   168 passed, 0 failed   check-scan (at most 285 flops a chain)
   139 passed, 0 failed   check-reset
   14 passed, 0 failed    check-switch (453.4 ps at SS, limit 450)
   12 passed, 0 failed    check-flat (MR setup +24.9 ps at SS, hold +7.2 ps at FF)
   100 passed, 0 failed   check-clocks (core 323.9 to 375.0 ps, 51.1 ps skew at SS)
   4 passed, 0 failed     check-cells (no SLVT)
   5 passed, 1 failed     check-first-stage
   27 passed, 0 failed    check-lane
   39 passed, 0 failed    check-top

.. code-block:: text

   FAIL  first-stage-skew-u_fifo_rck0-SS: skew 24.5 ps (bit 0 fall against Gray bit 1 rise, late), limit 15 ps

The checks of ``make signoff`` stop at the first failing check, so
``check-lane``, ``check-top`` and the bad-input cases were run afterwards
with ``make -k``. The bad-input cases of the first-stage skew check failed on
this layout: a Gray wire 30 times as long left hwck at 14.7 ps, so the case
passed. It now scales the wire 200 times, which gives -255 ps, in a commit
after b6a1832. The floorplan, SLVT and clock-switch cases fail as they must.

Not run on this layout: ``make handoff`` and the pin check. Started in the
release checkout after the release runs without the lane's final views on
the command line, ``make handoff`` began to rebuild the top against the
lane's abstract (its ECO stages rerun) and was stopped, which also removed
that checkout's last ECO database after the runs above had read it.

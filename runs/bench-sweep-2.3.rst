Testbench sweep of release 2.3
==============================

Until this run the sweep covered release 1.0's bench on its RTL and the
patched bench of releases 1.1 to 2.1 on release 1.1's RTL, and no sweep had
run on the RTL of a 2.x release. ``make bench-sweep`` now also takes release
2.3's bench, the delivered release, and ``SWEEP_BENCHES`` picks the benches.
This record gives the sweep of release 2.3's bench alone.

What was run
------------

``make bench-sweep SWEEP_BENCHES=2.3 SWEEP_JOBS=4`` at commit 2e2d36b. The
sources are those of ``make eco23-sources`` (``build/eco23/src``): release
2.2's RTL and bench with the RTL and bench patches of ``eco/release-2.3``
applied, so the RTL is release 2.3's. The bench ran in Verilator over the
eleven MR periods from 0.833 to 0.909 ns and ten ``apb_clk`` phases, with the
twelve sign-off runs, the live-switch runs ``retrain_miss`` and ``recentre``,
and ``write_delay_range``, which only this bench has. That is 1650
simulations.

.. code-block:: text

   1 benches, 11 periods, 10 apb_clk phases (1, 1250, 2500, 3750, 5000, 6250, 7500, 8750, 1317, 9999 ps), 15 runs, 1650 simulations
   bench    period  workload ... clock_switch ... retrain_miss  recentre  write_delay_range
   2.3      0.833        all ...          all ...          all       all                all
   2.3      0.880        all ...          all ...          all       all                all
   2.3      0.890        all ...          all ...          all       all                all
   2.3      0.909        all ...          all ...          all       all                all
   1650 passed, 0 failed

Every cell of the table reads "all".

=========================================  ============  ======
runs                                       simulations   passed
=========================================  ============  ======
twelve sign-off runs                       1320          1320
``retrain_miss`` and ``recentre``          220           220
``write_delay_range``                      110           110
=========================================  ============  ======

The Verilator build took 836 s with four threads, and the sweep 2,724 s
(45 min) four at a time, about 6.6 s a simulation, on a machine that other
runs kept loaded (load average about 20 on 15 cores).

The simulator
-------------

``make bench-eco23-directed`` ran ``retrain_miss``, ``recentre``,
``reset_strobes`` and ``write_delay_range`` on the same sources in the
simulator at 0.833 and 0.909 ns, at seed 1's ``apb_clk`` phase, and all
eight passed in 48 s. CI's step ``ci-bench-directed`` now runs that target.

=====================  ========  ========
run                    0.833 ns  0.909 ns
=====================  ========  ========
``retrain_miss``       7 s       5 s
``recentre``           2 s       2 s
``reset_strobes``      11 s      12 s
``write_delay_range``  5 s       4 s
=====================  ========  ========

Each time includes the simulator's compile. ``make
bench-eco23-directed-verilator`` ran the same eight in Verilator in about
280 s, with ``reset_strobes`` at 105 and 99 s and ``retrain_miss`` at 29 and
37 s. That was before the last change to ``write_delay_range``, which the
sweep covers.

Not run
-------

``reset_strobes`` is not in the sweep, since it takes about 100 s a run in
Verilator. It ran at both periods at one phase only. The benches of releases
1.0 and 1.1 were not swept again, and release 2.2's bench and RTL were not
swept at all. Neither were the sign-off runs in the simulator at any period
but 0.909 ns, gate-level runs, or a sign-off run with release 2.3's bench.

Runs
====

One row per run that decided something. ``signoff.csv`` holds the figures
of the last whole sign-off run of each level, written by ``signoff run
--record``, which later runs compare against. Timing is setup at SS in MR mode
with 5% OCV derates, before the clock tree unless the stage says otherwise.

=============================  =================  =========  ======  =========  ==========  =====  ===========
run                            stage reached      WNS (ps)   TNS     hold (ps)  overflow    DRC    area (um2)
=============================  =================  =========  ======  =========  ==========  =====  ===========
`lane-first-synthesis`_        lane synthesis     --         --      --         --          --     2,063
`lane-first-placement`_        lane placement     +58.0      0       -8.8       0           --     2,455
`top-first-placement`_ run 1   top placement      -437.0     -9,202  --         --          --     --
`top-first-placement`_ run 2   top placement      -6.6       -474    --         --          --     --
`top-first-placement`_ run 3   top placement      +27.8      0       -18.1      401         --     --
`top-first-placement`_ run 4   top placement      +27.8      0       -18.1      0           --     936
`top-first-placement`_ run 5   top placement      +27.8      0       -18.1      47          --     --
`top-first-placement`_ run 6   top placement      +27.8      0       -18.1      5           --     939
`top-first-placement`_ run 7   top placement      +27.8      0       +1.9       5           --     939
`top-floorplan-check`_         check, broken DEF  --         --      --         --          --     --
`depth-96`_                    lane placement     +63.7      0       -8.8       0           --     3,182
`depth-96`_                    top placement      +27.8      0       --         --          --     --
`checks-placed`_               checks, placed     +63.7      0       -12.9      --          --     --
`checks-top-cts`_              checks, top tree   +63.8      0       -495.8     --          --     --
`checks-top-cts`_              checks, routed     -1.6       -7.2    -664.1     --          --     --
`top-band-congestion`_         top global route   +27.8      0       --         477         --     --
`top-band-congestion`_ 143     top route, copy    +6.8       0       -0.3       1           31     --
`top-first-route`_             top ECO and GDS    +76.1      0       -36.7      448         2,965  --
`lane-first-route`_ run 1      lane sign-off      +70.8      0       -42.6      0           0      3,325
`lane-first-route`_ run 2      lane sign-off      +31.7      0       +8.6       0           0      3,334
`checks-final`_                checks, final      -81.3      -1,065  -657.4     --          --     --
`bench-depth-96`_              testbench          --         --      --         --          --     --
`top-first-signoff`_           top sign-off       +25.3      0       -36.9      448         679    1,520
`lane-signoff`_                lane sign-off      +31.7      0       +8.6       0           0      3,334
`floorplan-band-strip`_        top ECO and GDS    +26.8      0       +13.6      2           0      --
`core-mux-duty`_               checks, synthesis  --         --      --         --          --     --
`top-ir`_                      top route, IR      +9.2       0       +9.5       72          33     --
`signoff-151`_ lane            lane sign-off      +54.5      0       +8.5       0           0      3,470
`signoff-151`_ top             top sign-off       +10.1      0       +12.6      16          0      1,652
`first-stage-skew`_            checks, final      --         --      --         --          --     --
`core-mux-duty-routed`_        top final, checks  +39.9      0       +11.4      --          --     --
`s1-integration`_              checks, final      +12.7      0       +8.2       --          --     --
`release-1.0`_ lane            lane sign-off      +44.0      0       +7.3       0           0      3,512
`release-1.0`_ top             top sign-off       +28.9      0       +11.7      0           0      1,646
`falling-edge-mutants`_        testbench          --         --      --         --          --     --
`scan-gate-eco-vt`_ lane       lane sign-off      +42.5      0       +8.2       0           0      3,515
`scan-gate-eco-vt`_ top        top ECO, checks    +9.9       0       +12.5      --          --     --
`release-1.0-2`_ lane          lane sign-off      +42.5      0       +8.2       0           0      3,515
`release-1.0-2`_ top           top sign-off       +29.6      0       +13.7      0           0      1,663
`eco-lane-patch`_              lane ECO stage     +37.3      0       +8.5       --          0      --
`eco-tests`_                   testbench          --         --      --         --          --     --
`release-1.1`_ lane 1.0        lane sign-off      +42.5      0       +8.2       0           0      3,515
`release-1.1`_ top 1.0         top sign-off       +29.6      0       +13.7      0           0      1,663
`release-1.1`_ lane 1.1        lane ECO sign-off  +40.2      0       +8.2       0           0      3,524
`release-1.1`_ top 1.1         top ECO sign-off   +29.7      0       +13.7      0           0      1,663
`probe-1.1-at-9600`_           flat timing, 1.1   -50.5      -3,589  --         --          --     --
`lane-9600`_ pass 1            lane route         +11.8      0       -28.1      --          --     --
`lane-9600`_ pass 2            lane route         +7.5       0       +8.7       --          --     --
`bench-9600`_                  testbench          --         --      --         --          --     --
`lane-9600`_ sign-off          lane sign-off      +13.3      0       +8.2       0           0      3,338
`tau-synchronizer`_            flop simulation    --         --      --         --          --     --
`lane-9600`_ pass 4            lane final         +8.6       0       +9.0       --          --     --
`lane-9600`_ pass 4            lane sign-off      +7.2       0       +8.3       0           0      3,376
`top-9600`_ pass 1             top sign-off       +26.6      0       +13.8      0           0      1,679
`top-9600`_ pass 2             top sign-off       +37.1      0       +13.9      0           0      1,649
`release-2.0`_ lane 2.0        lane sign-off      +7.2       0       +8.3       0           0      3,376
`release-2.0`_ top 2.0         top sign-off       +37.1      0       +13.9      0           0      1,649
`sram-clock-lead`_             check, 2.0 top FF  --         --      --         --          --     --
`sram-lead-stress`_            check, 2.0 top FF  --         --      --         --          --     --
`phase-tolerance`_             testbench          --         --      --         --          --     --
`strobe-reset-test`_           testbench          --         --      --         --          --     --
`prbs-edges`_                  testbench          --         --      --         --          --     --
`bench-schedule`_              testbench          --         --      --         --          --     --
`release-2.1`_ lane 2.0        lane sign-off      +7.2       0       +8.3       0           0      3,376
`release-2.1`_ top 2.0         top sign-off       +37.1      0       +13.9      0           0      1,649
`bench-sweep`_                 testbench          --         --      --         --          --     --
`core-mux-mutant`_             testbench          --         --      --         --          --     --
`bench-sweep-2.2`_             testbench          --         --      --         --          --     --
`reset-strobes`_               testbench          --         --      --         --          --     --
`eco-2.2-lane-patch`_          lane ECO stage     +8.8       0       +9.0       --          0      --
`release-2.2`_ lane 2.2        lane sign-off      +7.7       0       +8.3       0           0      3,391
`release-2.2`_ top 2.2         top sign-off       +37.3      0       +13.9      0           0      1,649
`write-delay-range`_           testbench          --         --      --         --          --     --
`bench-sweep-2.3`_             testbench          --         --      --         --          --     --
`eco-2.3-lane-patch`_          lane ECO stage     +8.9       0       +9.0       --          0      --
`eco-2.3-lane-patch`_ record   lane sign-off      +6.8       0       +8.3       0           0      3,399
`release-2.3`_ lane 2.3        lane sign-off      +6.8       0       +8.3       0           0      3,399
`release-2.3`_ top 2.3         top sign-off       +37.7      0       +13.9      0           0      1,649
`held-reads-1n`_               testbench          --         --      --         --          --     --
`release-2.3-bench`_ lane      lane sign-off      +6.8       0       +8.3       0           0      3,399
`release-2.3-bench`_ top       top sign-off       +37.7      0       +13.9      0           0      1,649
=============================  =================  =========  ======  =========  ==========  =====  ===========

.. _lane-first-synthesis: lane-first-synthesis.rst
.. _lane-first-placement: lane-first-placement.rst
.. _top-first-placement: top-first-placement.rst
.. _top-floorplan-check: top-floorplan-check.rst
.. _depth-96: depth-96.rst
.. _checks-placed: checks-placed.rst
.. _checks-top-cts: checks-top-cts.rst
.. _top-band-congestion: top-band-congestion.rst
.. _top-first-route: top-first-route.rst
.. _lane-first-route: lane-first-route.rst
.. _checks-final: checks-final.rst
.. _bench-depth-96: bench-depth-96.rst
.. _top-first-signoff: top-first-signoff.rst
.. _lane-signoff: lane-signoff.rst
.. _floorplan-band-strip: floorplan-band-strip.rst
.. _core-mux-duty: core-mux-duty.rst
.. _top-ir: top-ir.rst
.. _signoff-151: signoff-151.rst
.. _first-stage-skew: first-stage-skew.rst
.. _core-mux-duty-routed: core-mux-duty-routed.rst
.. _s1-integration: s1-integration.rst
.. _release-1.0: release-1.0.rst
.. _falling-edge-mutants: falling-edge-mutants.rst
.. _scan-gate-eco-vt: scan-gate-eco-vt.rst
.. _release-1.0-2: release-1.0-2.rst
.. _eco-lane-patch: eco-lane-patch.rst
.. _eco-tests: eco-tests.rst
.. _release-1.1: release-1.1.rst
.. _probe-1.1-at-9600: probe-1.1-at-9600.rst
.. _lane-9600: lane-9600.rst
.. _bench-9600: bench-9600.rst
.. _tau-synchronizer: tau-synchronizer.rst
.. _top-9600: top-9600.rst
.. _release-2.0: release-2.0.rst
.. _sram-clock-lead: sram-clock-lead.rst
.. _sram-lead-stress: sram-lead-stress.rst
.. _phase-tolerance: phase-tolerance.rst
.. _strobe-reset-test: strobe-reset-test.rst
.. _prbs-edges: prbs-edges.rst
.. _bench-schedule: bench-schedule.rst
.. _release-2.1: release-2.1.rst
.. _bench-sweep: bench-sweep.rst
.. _core-mux-mutant: core-mux-mutant.rst
.. _bench-sweep-2.2: bench-sweep-2.2.rst
.. _reset-strobes: reset-strobes.rst
.. _eco-2.2-lane-patch: eco-2.2-lane-patch.rst
.. _release-2.2: release-2.2.rst
.. _write-delay-range: write-delay-range.rst
.. _bench-sweep-2.3: bench-sweep-2.3.rst
.. _eco-2.3-lane-patch: eco-2.3-lane-patch.rst
.. _release-2.3: release-2.3.rst
.. _held-reads-1n: held-reads-1n.rst
.. _release-2.3-bench: release-2.3-bench.rst

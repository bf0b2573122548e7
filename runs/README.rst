Runs
====

One row per run that decided something. Timing is setup at SS in MR mode
with 5% OCV derates, before the clock tree unless the stage says otherwise.

=============================  =================  =========  ======  =========  ==========  =====  ===========
run                            stage reached      WNS (ps)   TNS     hold (ps)  overflow    DRC    area (um2)
=============================  =================  =========  ======  =========  ==========  =====  ===========
`lane-first-synthesis`_        lane synthesis     --         --      --         --          --     2,063
`lane-first-placement`_        lane placement     +58.0      0       -8.8       0           --     2,455
=============================  =================  =========  ======  =========  ==========  =====  ===========

.. _lane-first-synthesis: lane-first-synthesis.rst
.. _lane-first-placement: lane-first-placement.rst

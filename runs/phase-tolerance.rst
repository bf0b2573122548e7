PHASE tolerance at E + 62 ps
============================

The check after a clock switch (*MRDB core interface*, section Live switch,
step 7) passes a FIFO whose changed flag is set when its estimated phase lies
within E + 20 ps of the rising decision point or within a wider tolerance of
the falling one. The falling tolerance was E + 59 ps: 20 ps of jitter, the
falling point's own 29 ps (duty error and skew) and 10 ps for the inverter in
the falling stage's clock, which was an estimate from the kit tables. The run
record *First-stage skew* measured that inverter at 12.9 ps at SS. A
correctly aligned FIFO whose strobe crosses the real falling point can then
lie E + 61.9 ps from the nominal one, so it failed the check and was sent
back to training every time (review item G-8). The grade's bound already
took 13 ps, while the 1.1 GHz column, the reference model and the testbench
kept 10 ps.

Fix
---

Every figure now takes the inverter at 13 ps. The interface's bound on the
estimate's error is 165 ps in MR mode, 250 ps in 1N mode and 146 ps at the
9600 grade, and 94, 145 and 82 ps for the 10% rule. The falling tolerance of
step 7 is E + 62 ps. The plan and the review rows S-1, S1-14, S1-17 and G-8
follow.

The reference model sets ``INVERTER_PS`` to 13 and gains
``estimate_bound_ps`` and ``rule_bound_ps``, which derive the bounds from the
same constants. The new test ``test_check_changed_at_the_measured_falling_offset``
places the estimate E + 61.9 ps on either side of the falling point at 909,
833 and 1,250 ps, with E of 78 and 123 ps, and wants a pass, and E + 62.1 ps,
where it wants a failure. ``test_estimate_bounds`` holds the interface's six
bounds. The boundary case of ``test_check_changed_at_falling_point`` moves
from 137 to 140 ps with E = 78 ps.

The testbench's ``CHECK_FALLING_PS`` is 62. In the directed run
``retrain_miss`` lane 3's hwck strobe now rises on the falling core edge with
10 ps of jitter, so its changed flag sets, and the run fails if it does not.
RTL has no offset at the falling point, so the estimate carries it instead:
it lies ``falling_offset_ps`` (61.9 ps unless the plusarg says otherwise)
beyond E = 123 ps from the falling point, 639.4 ps at 909 ps. It still
chooses the rising edge and the same tables. The check computes in real
numbers, so that tenths of a picosecond count.

Before the fix
--------------

The model tests with ``INVERTER_PS`` at 10 (16 failed, 314 passed):

.. code-block:: text

   FAILED test_mrdb_model.py::test_check_changed_at_the_measured_falling_offset[1-123-909]
   E        +  where False = phase_consistent(0, True, ((909 / 2) + (1 * (123 + 61.9))), 909, 123)
   FAILED test_mrdb_model.py::test_estimate_bounds[909-165-94] - assert 168 == 165

``retrain_miss`` with ``CHECK_FALLING_PS`` at 59, the same at the same time in
Verilator and in the simulator:

.. code-block:: text

   lane 3 hwck: estimate 639.4 ps, E 123 ps plus 61.9 ps from the falling point, MR edge rising
   lane 3 PHASE 0107 LANE_STATUS 0007 in MR mode
   ERROR 13377.300 ns: lane 3 hwck fails the check after the switch: PHASE 0107, LANE_STATUS 0007, estimate 639.4 ps, E 123 ps

Results
-------

=============================================  ===============  ===============
check                                          E + 59 ps        E + 62 ps
=============================================  ===============  ===============
model tests (``make bench-model``)             16 fail          330 pass
``retrain_miss``, Verilator, 0.909 ns          fail, lane 3     pass
``retrain_miss``, simulator, 0.909 ns          fail, lane 3     pass
``retrain_miss``, Verilator, 0.833 ns          fail, lane 3     pass
``retrain_miss`` at 62.5 ps, both simulators   --               fail, lane 3
``retrain_miss``, patched bench, both          --               pass
``recentre``, both simulators                  --               pass
twelve sign-off runs, Verilator, 0.909 ns      pass             pass
=============================================  ===============  ===============

The run at 62.5 ps (estimate 640.0 ps) shows that the check still fails a
FIFO beyond the tolerance. The patched bench is release 1.1's (``make
eco-sources``), built outside the repository. The twelve runs took 43.9 s
in ``make bench-verilator``'s build, one after the other on a loaded machine.

Not run: ``retrain_miss`` in the simulator at 0.833 ns, and netlist
simulation. The half-bit margin of E + 29 ps, which the check uses when the
changed flag is clear, was not reviewed against the measured inverter and is
unchanged.

Run 025: one make signoff from a clean clone
============================================

``make signoff THREADS=8`` ran once in a clean clone of 1bbf07a with an empty build folder, started at
22:21. Every input of the layouts is the same as at bd2fd93, the commit from which run 024 was made. It
went through synthesis, both layouts, the four sign-off runs and all 28 own checks without a fault or a
second start, and was stopped at 03:04 as its ECO drill began, since the drill would have run past the
time set for the run. The drill was made from 02:27 on in a second clean clone of 1bbf07a, on a copy of
this build's layouts and sign-off runs (their dates kept and the clone's sources dated earlier, so
``make`` rebuilt nothing of the layouts), beside the last own checks. Until then nothing else ran on the
machine.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Both levels from synthesis to the filled GDS (lane, then top with its routed repair)
     - 22:57, after 36 minutes
     - the routed repair's first pass ran on the empty build, 195 nets buffered as in run 023
   * - ``tbims_lane`` and ``tbims_lane_140``, side by side
     - 23:17
     - SIGNOFF PASS, 29 checks each
   * - ``tbims``
     - 00:11
     - SIGNOFF PASS, 30 checks; routing 2,066 s
   * - ``tbims_140``
     - 01:11
     - SIGNOFF PASS, 30 checks; routing 2,347 s
   * - Own checks, 16, and 6 at each clock
     - 03:04, after 113 minutes
     - all 28 pass
   * - ECO drill of ``make signoff``
     - stopped at 03:04
     - the lane's ECO was being routed
   * - ECO drill on the copy (``make eco-drill THREADS=8``)
     - 04:22
     - SIGNOFF PASS at ``tbims_lane_eco`` (30 checks) and ``tbims_eco`` (31)

Each configuration counts one check fewer than in run 024: ``lock`` is not applicable in a clone that has
no locked copy beside it, and ``signoff lock`` run in the working checkout at the same commit compared the
limits and benches with the lock and passed.

Results
-------

The verdicts, from the logs of ``make signoff``::

   SIGNOFF PASS tbims_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tbims_lane_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tbims: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  routing      6 of 6 items passed, 2347 s
   PASS  drc          3 of 3 items passed, 3577 s
   SIGNOFF PASS tbims_140: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every figure of ``runs/signoff.csv`` came out the same (``record`` 18 of 18 in the lane and 16 of 16 in the
top), and the final DEFs and Verilog netlists of both levels equal run 024's byte for byte; the stuck-at
patterns are the same. The top's routing check took 34 and 39 minutes alone, within the patience of 6
that run 024 set.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at 8.695 / 7.143 ns
     - Hold
     - Power, 115 / 140 MHz
   * - ``tbims_lane``, ``tbims_lane_140``
     - SIGNOFF PASS, 29 checks each
     - +0.976 / +0.073 ns
     - +0.067 ns
     - 9.40 / 11.43 mW
   * - ``tbims``, ``tbims_140``
     - SIGNOFF PASS, 30 checks each
     - +1.678 / +0.288 ns
     - +0.066 ns
     - 57.94 / 70.28 mW
   * - ``tbims_lane_eco`` (140 MHz, on the copy)
     - SIGNOFF PASS, 30 checks
     - +0.073 ns at 7.143 ns
     - +0.067 ns
     - 11.44 mW
   * - ``tbims_eco`` (140 MHz, on the copy)
     - SIGNOFF PASS, 31 checks
     - +0.288 ns at 7.143 ns
     - +0.066 ns
     - 70.28 mW

The own checks gave run 023's figures: ATPG 98.41% for the whole block, 98.44% in the lanes and 98.31% in
the top, 2,865 patterns, all of them passing in simulation through the chains; ``check-fill-timing`` at
140 MHz +0.298 ns at the top with the fill (+0.062 ns in the lane, capacitance +12.7%);
``check-grid-current`` worst follow-pin rail 0.543 at 115 MHz and 0.661 at 140 MHz; ``check-handoff``
252 figures, none over 2% of the period from sign-off. Each bad case failed as it must.

The ECOs' edited DEFs and netlists equal run 024's byte for byte (lane: a spare flop, two NOR gates and two
inverters, 13 nets routed again; top: 8 spares, 21 nets), and their ``record`` checks, run without
``--record``, found every figure equal to ``runs/signoff.csv``.

Not run in this build: physical LVS, ``make idle-power`` and the release run, since no input of the
layouts changed since run 023.

Run 024: make signoff from a clean build
========================================

``make signoff`` from a clean checkout of fcb2500 stopped in the top's route stage, before any sign-off
run, and did not run the ECO drill at all. This run started ``make signoff THREADS=8`` on an empty build
folder (build ``b18``) at bd2fd93, and mended each fault that it met on the way. It built both levels
from synthesis, signed them off, ran every own check and both ECOs, and was stopped as the top's ECO
sign-off began; the runs that failed on the way were made again on the same layouts. Every layout gives
each figure that run 023 recorded.

Faults
------

The routed repair with the fill (run 023) starts with a first pass through fill cells, finish and GDS.
The finish's density fill step reads ``5_route.sdc``, which only the route stage's last step writes.
Run 023 rebuilt the top from run 022's global route, where the file already lay, so the pass ran; on an
empty build it stopped::

   [ERROR STA-0340] build/tbims/results/ihp-sg13g2/tbims/base/5_route.sdc can't be opened.
   make: *** [flow/flow.mk:318: build/tbims/results/ihp-sg13g2/tbims/base/5_route.odb] Error 2

The same pass streams the top's GDS with the lane's filled GDS in it, which the route stage did not wait
for. The pass now writes ``5_route.sdc`` ahead of the finish, and the top's route stage depends on the
lane's filled GDS (bd2fd93). ``make signoff`` also did not run the ECO drill, which the sign-off of
``tbims_lane_eco`` and ``tbims_eco`` belongs to; it now runs it after the own checks.

The top's ECO, a new IDCODE version, then stopped at placement, as on run 021's layout::

   eco patch: every net that gives cone input in7 (net3838) already has 8 loads

The cone step offered every layout net of a signature for reuse, and the placement refused the only one
of ``in7``. The cone step now offers a net only while it has fewer than 8 loads and walks the cone back
past a signature whose nets are all full (37cb765). On this layout ``in7`` becomes the opposite polarity
of ``in2`` into a spare NOR: 8 spares, 26 pin connections and 21 nets touched, and the edited netlist
equals the new one on 16,384 fresh patterns. The lane's edit is the same, byte for byte, with either
version of the step.

The two top runs went side by side and failed the 115 MHz run on a time-out of the router's rule check,
with every other check passed::

   ERROR routing      5 of 6 items passed, 3420 s
           error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out); see /var/cache/b18/signoff/tbims/routing/tile46.log
   SIGNOFF FAIL tbims (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

In the 140 MHz run beside it the same tile took 29.8 minutes and passed. Side by side the two runs took
41 of the machine's 47 GB. ``make signoff`` now runs the top's two runs one after the other, and the
top's three configurations set ``patience = 6`` (7f38d58). The 115 MHz run was made again alone, with
the own checks beside it, on the same layout: tile 46 took 16.9 minutes, and the run passed.

The ECO drill's sign-off runs, without ``--record``, then failed only their ``record`` check, since the
ECO rows of ``runs/signoff.csv`` were still release 1.4's::

   fail power_mw: 11.435, recorded as 15.475 (within 0.309)
   SIGNOFF FAIL tbims_lane_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``make signoff`` was stopped as the top's ECO run began, and both ECOs were signed off on the same ECO
layouts with ``--record``, which wrote their rows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at 8.695 / 7.143 ns
     - Hold
     - Power, 115 / 140 MHz
   * - ``tbims_lane``, ``tbims_lane_140``
     - SIGNOFF PASS, 30 checks each
     - +0.976 / +0.073 ns
     - +0.067 ns
     - 9.40 / 11.43 mW
   * - ``tbims``, ``tbims_140``
     - SIGNOFF PASS, 31 checks each (115 MHz: the run made alone)
     - +1.678 / +0.288 ns
     - +0.066 ns
     - 57.94 / 70.28 mW
   * - ``tbims_lane_eco`` (140 MHz)
     - SIGNOFF PASS, 30 checks, recorded
     - +0.073 ns at 7.143 ns
     - +0.067 ns
     - 11.44 mW
   * - ``tbims_eco`` (140 MHz)
     - SIGNOFF PASS, 31 checks, recorded
     - +0.288 ns at 7.143 ns
     - +0.066 ns
     - 70.28 mW

Each level's ``record`` check found every figure equal to ``runs/signoff.csv`` (18 items in the lane, 16
in the top), which run 023 wrote, and the route stage's repairs printed the same lines as in run 023 (683,492
fill boxes, 195 nets buffered, hold repair +0.067 ns). The top's cell area is 333,438 um2 and its wire
2,514,174 um.

Every own check passed: the 16 layout, netlist and test checks within ``make signoff``, and at both clocks
``flat-timing``, ``clock-balance``, ``check-supply``, ``check-fill-timing`` (the top with the fill +0.298 ns
at 140 MHz, capacitance +12.7%), ``check-grid-current`` (worst follow-pin rail 0.661 at 140 MHz) and
``check-handoff`` (252 figures, none over 2% of the period from sign-off). ATPG gave 98.41% for the whole
block, 98.44% in the lanes and 98.31% in the top, 2,865 patterns, 56.5 ms at 25 MHz, as in run 023.
``check-grid-current`` and ``check-handoff`` at 115 MHz first failed, reading the top's 115 MHz report,
which a second ``make`` started by mistake on the same build emptied; both passed when run again
(``make own-checks`` with those two at 115 MHz) after the run made alone. That second ``make`` also ran
the lane's two sign-off runs again, with the same verdicts.

The lane's change took a spare flop, two NOR gates and two inverters, with 13 nets routed again; the top's
took four NOR and two NAND gates, an AND-OR and an inverter, with 21 nets routed again, on Metal1 to Metal4.
Setup and hold in ``func`` are unchanged by either, to the picosecond (lane +0.080 / +0.280 ns at the slow
corner and +0.071 ns hold at the fast one in the flow's extraction; top +0.289 / +0.309 and +0.068 ns).
``make eco-bad`` passed within the drill.

The files changed during the run were read after their commits: the drill read ``flow/eco_patch.py`` at 37cb765 and
the top's 115 MHz run and the ECO runs read the configurations at 7f38d58, while every input of the
layouts is the same at bd2fd93 and 7f38d58. CI (``.ci/run``, empty HOME) passed on a clean clone of
7f38d58 in 754 s, beside the ECO runs.

Not run in this build: physical LVS, ``make idle-power`` and the release run (``make release`` in a clean
clone with ``--release``), since no input of the layouts changed since run 023.

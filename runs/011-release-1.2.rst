Run 011: release 1.2
====================

This run is release 1.2 of the block. ``make release THREADS=8`` in a clean clone of commit 6b5d0f7 (tag
``v1.2``), placed beside the project's lock, built both levels from the RTL to GDS with the planned clock
trunks of run 010, ran the sign-off command on each level with the release bars (``--release``), ran
every own check and collected the hand-off. It took 59 minutes. The final DEFs of both
levels are byte for byte those of build f of run 010, in which the record figures were taken
(``runs/signoff.csv``), at the same thread count.

Sign-off
--------

::

   tbims_lane  PASS  slack  84 of 84    PASS  lvs  10 of 10 (144 s)   PASS  drc  3 of 3 (292 s)
   tbims_lane  PASS  record 18 of 18
   tbims_lane  figures: setup_slack_ns=0.9188 hold_slack_ns=0.058302 power_mw=12.704 cell_area_um2=2.0518e+05
   tbims_lane  SIGNOFF PASS tbims_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tbims       PASS  slack  96 of 96    PASS  lvs  11 of 11 (683 s)   PASS  drc  3 of 3 (1,235 s)
   tbims       PASS  record 16 of 16
   tbims       figures: setup_slack_ns=1.1506 hold_slack_ns=0.097605 power_mw=70.324 cell_area_um2=3.2184e+05
   tbims       SIGNOFF PASS tbims: 31 passed; not applicable: frozen, rebuilt, faults

As at releases 1.0 and 1.1, the release bars leave out the kit's extra DRC rules on a level of over
10,000 cells.

Own checks
----------

All fifteen passed (``build/checks/summary.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-balance``
     - the top's 2,605 registers at 1.985 ns mean insertion (slow) with 0.277 ns skew, 0.840 ns and
       0.171 ns at the fast corner; the lanes' pins at 0.844 to 0.883 ns, their own trees 1.080 ns on
       average; each lane's registers from 0.070 ns before to 0.028 ns after the top's on average, every
       mode and corner; the bad case fails on lane 2 alone
   * - ``flat-timing``
     - func setup +0.941 ns (slow), hold +0.094 ns (fast); shift and capture setup +3.682 ns
   * - ``scan-check``, ``scan-sim``
     - chains of 483 to 485 flops, 54 lockup latches (34 of the top); the lane's segments 318 and 319;
       shift passes at both corners on the final netlists; the unbalanced chain and the closing latch on
       ``reg_clk`` fail
   * - ``check-spares``
     - lane 20 clusters, 280 cells, 1.98% of 14,110 other standard cells, farthest cell 139.1 um; top
       107 clusters, 1,498 cells, 9.20% of 16,278, farthest 139.7 um; both bad cases fail
   * - ``check-supply``
     - VDD 0.278% at the lane pins and 0.046% in the lane, 0.324% added up; VSS 0.319%
   * - ``check-grid-current``
     - taps 10.5 to 13.2 mA, 73.14 mA a rail against 73.26 mA from the power; worst ratio 0.50 (a Metal1
       pin of a delay cell in the top's clock tree)
   * - ``check-fill-timing``
     - with the fill grounded the top's slow setup falls from +1.061 to +0.954 ns and its fast hold rises
       from +0.112 to +0.116 ns; every slack stays positive
   * - ``check-handoff``
     - 16 sessions from the hand-off files, 252 figures, none more than 2% of the period from sign-off;
       every port group of the top's views meets its budget; physical netlists of 37,706 (lane) and
       160,010 (top) instances, each equal to the placed cells with devices of its DEF; every bad case fails
   * - ``check-topmetal2``, ``check-antenna-strict``, ``check-regions``, ``check-floorplan-final``,
       ``netlist-mbist``, ``netlist-xcheck``
     - as at release 1.1; the lane 52.0% full at synthesis and 56.4% routed

Release 1.1 against release 1.2
-------------------------------

The README gives the table of release 1.1 against release 1.2, with the clock and hold buffers of a
rebuild of release 1.1 read by ``flow/clock_report.tcl``. No sign-off slack of any mode or corner fell
by more than 0.051 ns (the lane's setup at the slow corner), against the 0.174 ns allowed.

What was not run
----------------

The kit's extra DRC rules at release, as above. The ECO drill and the LVS of the lane's physical netlist
ran on the layouts of build f of run 010, which equal the release's; their records are in run 012.

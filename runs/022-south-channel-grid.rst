Run 022: the VSS feed of the south and north channels, and the rails' whole currents
=====================================================================================

Run 021's top failed ``check-grid-current`` at 140 MHz: two 0.34 um pieces of the VSS follow-pin rail at
y 15.12 um in the south channel under lane 2 carried 1.178 times the derated Metal1 limit. This run found
the cause, made the check read every rail along its whole length, changed the top's power grid and built
the top again (build ``b17``, 7.143 ns, 8 threads). The lane was built again from the same inputs and came
out with the same DEF; its GDS differs only in the header's date.

Cause
-----

The drop analysis's network was written out with ``write_pg_spice`` from sign-off's own analysis script
and solved again (the check below), which gives the currents that the analysis's table leaves out: the
1 mOhm links between each cell's supply pin and the nodes of the pin's shapes. A cell's pin covers the rail
across the cell's width, so along a row of abutting cells the rail has almost no resistance in the
analysis. On run 021's layout at 140 MHz the rail at y 15.12 um carried about 0.2 mA over 1.7 mm, not only
at the two pieces that the table showed. Its current along x, in the analysis at the workload's power
(positive eastward):

.. list-table:: VSS rail at y 15.12 um, run 021, 140 MHz
   :header-rows: 1

   * - x (um)
     - 2,973
     - 3,476
     - 3,930
     - 4,031
     - 4,534
     - 5,037
     - 5,538
     - 5,789
   * - current (uA)
     - +64
     - -73
     - -202
     - -208
     - -176
     - -84
     - -27
     - -5

The rail took current from its via stacks under lanes 2 and 3 (10 to 15 uA each between x 4,500 and
5,200 um) and gave it back to stacks between 2,900 and 3,900 um (16 to 24 uA each): it ran beside the
south channel's grid, carrying part of the grid's own lateral current west to the centre region. The
rail's own cells drew only 0.163 mA in all.

The grid made that lateral current. The top's TopMetal1 straps ran every 75.6 um, VSS 37.8 um west of
VDD. VDD's fell inside the two channels between lanes, between the centre region and lane 2 and in both
end columns, and ran the full height there. VSS's fell inside the lanes, so the channels got VSS straps
only over the lanes' height (x 1,034.3, 4,889.8 and 5,867.9 um, y 82.5 to 1,104.4 um, and x 3,920.8 um,
y 82.5 to 287.9 um), and the VSS TopMetal2 straps of the south channel (y 19.56 and 67.56 um) ended at
x 5,843.6 um. Under lanes 2 and 3 the south channel's VSS mesh therefore met the rest of the grid only
in the centre region, up to 2 mm away, and under lanes 0 and 1 only at the centre and the west column.
All the channel's ground current ran along the mesh to the centre, and the rails, in parallel, took a
share. The north channel was fed the same way.

The check
---------

``check-grid-current`` now writes each sign-off run's supply network with the run's own script, adding
only ``write_pg_spice`` and 0 W for the cells without power, solves it with ``flow/grid_solve.cpp`` and
requires every current of the table within 0.5% and every pin voltage within 1.5 uV. Each follow-pin
rail's current is the sum of all its branches, links included, across each x. On run 021's layouts the
network agreed with the tables within 0.50 uA and 0.57 uV, with a residual under 1e-10 A::

   follow-pin rails: 158, the largest current along one 0.2605 mA (0.5921 mA/um on 0.44 um, ratio 1.185) at (4054.265, 15.120); the table's largest piece of that rail 0.2590 mA
   miss: VSS: follow-pin rails over the Metal1 limit, 1 in all, worst y 15.120 um 0.2605 mA ratio 1.185

At 115 MHz the same rail gives 0.2138 mA (ratio 0.972) against the table's 0.2125 mA. The first version
of the new part bounded each rail from the table alone, between points where no pin spans the rail; a
solve of run 021's network showed that bound below the real current on 5 of the 158 VSS rails, since a
pin's links reach past the cell to the nearest node of the rail, and the bound was dropped before it was
committed. The new bad case judges the lane's tables at 8 times the power and fails on the rails (at
115 MHz, worst ratio 1.502 on run 021's lane).

Fix
---

``flow/pdn_top.tcl`` sets the TopMetal1 straps in pairs, VSS 7.56 um west of VDD, every 75.6 um, on the
mean phase of the middle of the two narrow channels, read from the lanes' placement. VSS now runs the full
height at x 52.1, 1,034.9, 3,907.7, 4,890.5 and 5,873.3 um, VDD beside it, and the south and north
TopMetal2 straps of VSS reach the east column (x 51.0 to 5,874.4 um). No other input changed.

Sign-off
--------

SIGNOFF PASS at ``tbims_lane`` (29 checks), ``tbims_lane_140`` (29), ``tbims`` (30) and ``tbims_140`` (30),
each with its figures written to ``runs/signoff.csv``::

   SIGNOFF PASS tbims: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tbims_140: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's recorded figures equal run 021's. The top's:

.. list-table:: Run 021 against this run, top
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
   * - setup slack at 8.695 ns
     - +1.257 ns
     - +1.486 ns
   * - setup slack at 7.143 ns
     - +0.323 ns
     - +0.288 ns
   * - hold slack, fast corner
     - +0.056 ns
     - +0.066 ns
   * - power at the workload, 115 / 140 MHz (whole block)
     - 57.94 / 70.29 mW
     - 57.93 / 70.28 mW
   * - static drop in the top, VDD / VSS, 115 MHz
     - 0.34% / 0.36%
     - 0.35% / 0.30%
   * - static drop in the top, VDD / VSS, 140 MHz
     - 0.41% / 0.44%
     - 0.43% / 0.36%
   * - placed cells, cell area
     - 18,350, 330,803 um2
     - 18,402, 330,607 um2
   * - wire length
     - 2,499,191 um
     - 2,512,406 um
   * - global route overflow after the last iteration
     - 1 edge
     - 1 edge
   * - hold buffers, clock buffers and inverters
     - 231, 587
     - 288, 580

The worst setup path at 8.695 ns is still a scan path timed in ``func``, now from lane 1 to the scan-out
flip-flop of chain 4 (+1.486 ns).

Current density and drop
------------------------

``check-grid-current`` on this run's layouts, the network solved again agreeing with the tables within
0.57 uA and 0.63 uV at both clocks:

.. list-table:: Follow-pin rails of the top, at 1.25 times the workload's power
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
   * - VSS, 140 MHz
     - 0.2605 mA, ratio 1.185, y 15.12 um at x 4,054 um
     - 0.1454 mA, ratio 0.661, y 15.12 um at x 2,962 um
   * - VDD, 140 MHz
     - 0.1055 mA, ratio 0.480
     - 0.1101 mA, ratio 0.501
   * - VSS, 115 MHz
     - 0.2138 mA, ratio 0.972
     - 0.1195 mA, ratio 0.543
   * - the table's worst Metal1 piece, 140 MHz
     - ratio 1.178, y 15.12 um
     - ratio 0.535, y 1,118.88 um

The worst rail now carries the current of the clock trunk's three buffers at the middle of the south
edge (``clk_trunk_centre``, ``clk_trunk_root``, ``clk_trunk_gates``, about 30 to 55 uA each at 140 MHz) to the
stacks on either side. The lanes' rails stay at 0.286 (140 MHz). The taps carry 8.5 to 11.1 mA at
115 MHz and 10.4 to 13.5 mA at 140 MHz. The drop in the top is 0.352% (VDD) and 0.300% (VSS) at 115 MHz
(run 021: 0.336% and 0.359%) and, with the lane's own, 0.264% and 0.275% at the lanes' pins.

Own checks and LVS
------------------

``make own-checks`` on the final layouts: every check passes at both clocks but ``check-fill-timing`` at
140 MHz. ``scan-check`` (chains 488 to 490, 57 lockup latches), ``scan-sim``, ``atpg`` (98.41% whole
block, 98.44% lanes, 98.30% top; 2,886 patterns, 56.9 ms at 25 MHz), ``atpg-bad``, ``atpg-prove``,
``atpg-sim`` (20,662,460 bits in 16 slices; the stuck pin ``_14805_`` B1 fails at 27 patterns),
``netlist-mbist``, ``netlist-xcheck``, ``check-topmetal2`` (21,991 wide shapes), ``check-spares``,
``check-regions``, ``check-floorplan-final``, ``check-antenna-strict``, ``lockstep``, ``crossings`` and
``crossings-bad`` pass, and at both clocks ``flat-timing``, ``clock-balance`` (lanes' pins 0.889 ns,
0.036 ns apart; top 1.992 ns, skew 0.209 ns; lanes -0.030 to +0.039 ns from the top), ``check-supply``,
``check-grid-current`` and ``check-handoff`` (within 0.36% of the period). ``check-fill-timing`` passes at
115 MHz and fails at 140 MHz::

   mode     corner    setup  filled  change endpoint     hold  filled  change endpoint
   func     slow      0.289  -0.086  -0.376   -0.923    0.309   0.311  +0.002   -0.069
   fill timing: func     slow      0.289  -0.086  -0.376   -0.923    0.309   0.311  +0.002   -0.069

The fill is extracted as grounded metal, an upper bound on its coupling. Two endpoints of the summer go
negative: ``east_sum[35]`` from +0.454 to -0.086 ns and ``east_sum[36]`` from +0.340 to -0.071 ns; in
run 021 the same endpoints had +0.971 and +1.024 ns without the fill and lost 0.22 and 0.18 ns to it.
In the new layout they lost 0.52 and 0.68 ns before the fill, and the fill takes 0.54 and 0.41 ns more.
The path to ``east_sum[35]``, reported again from the same extractions, comes from ``ro_valid_q[3]``
through the summer's adder; its last stage but two is a remapped ``sg13g2_xnor2_1`` (``remap8279``) in the
north channel at x 3,781 um, which drives its one load at x 3,017 um over a 764 um wire::

   without fill   1    0.087    1.128    0.937    7.471 ^ remap8279/Y (sg13g2_xnor2_1)
   with fill      1    0.122    1.568    1.268    7.984 ^ remap8279/Y (sg13g2_xnor2_1)

That one stage takes 0.94 ns without the fill and 1.27 ns with it. The path to ``east_sum[36]`` was not
read. A fix is a buffer on that wire or a larger driver, by an ECO on the routed top, with both top
sign-off runs and the own checks after it; it was not run in this session. The item stands in
``signoff/pending``, and the block is not signed off at 140 MHz.

``make idle-power``: 27.56 mW for the whole block (run 021: 27.54 mW), the top's own cells 13.99 mW, the
lane 3.392 mW. Physical LVS: the lane matches (17 min, 1.0 GB) and its bad case mismatches; the top
matches (87 min, 2.5 GB) and its bad case mismatches (74 min).

CI (``.ci/run``, empty HOME) passed on a clean clone of 36105a1 in 496 s and of 8ff19fc in 606 s. Not run: the release run, and
the ECO drill on this run's layouts.

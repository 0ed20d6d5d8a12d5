Run 005: density fill, hold on sign-off's RC corners, setup margin at the top
=============================================================================

Run 004 passed the sign-off command at both levels, but with no density fill, with the routed hold repair
closing on parasitics that sign-off does not use at its fast corner, and with the top's setup down to
+0.541 ns. This run closed those items and met the outline goals that the limits now carry. The final
layout was built by ``make signoff THREADS=8`` in a clean clone of commit 8f9ddb2, which ran both
sign-off runs and every own check on it. An earlier clean run at commit 6333b95, before the scan chains
started on the core clock, had passed too, with the top's setup at +0.277 ns.

Sign-off
--------

Lines from the two sign-off runs of ``make signoff THREADS=8`` in a clean clone of commit 8f9ddb2::

   tbims_lane  PASS  slack   84 of 84     PASS  drc  3 of 3 (453 s)     PASS  lvs  10 of 10
   tbims_lane  PASS  goals    2 of 2      PASS  ir   2 of 2             PASS  crossings  8 of 8
   tbims_lane  figures: setup_slack_ns=0.95219 hold_slack_ns=0.072462 power_mw=13.001 die_area_um2=9.2639e+05
   tbims_lane  SIGNOFF PASS tbims_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   tbims       PASS  slack   96 of 96     PASS  drc  3 of 3 (2,370 s)   PASS  lvs  11 of 11
   tbims       PASS  goals    2 of 2      PASS  ir   2 of 2             PASS  crossings  12 of 12
   tbims       figures: setup_slack_ns=0.73369 hold_slack_ns=0.088116 power_mw=72.266 die_area_um2=7.0429e+06
   tbims       SIGNOFF PASS tbims: 30 passed; not applicable: lock, frozen, rebuilt, faults

The own checks that followed (``build/checks/summary.txt``)::

   PASS scan-check      PASS scan-sim       PASS netlist-mbist     PASS netlist-xcheck
   PASS flat-timing     PASS clock-balance  PASS check-topmetal2   PASS check-supply
   PASS check-regions   PASS check-floorplan-final                 PASS check-antenna-strict
   PASS check-fill-timing

Outline goals
-------------

The limits now hold the outline to the specification's starting utilization with about 1% over it. Both
levels met the goals without a change: the lane's die is 926,389 um2 (goal at most 935,000) and the top's
7,042,893 um2 (goal at most 7,110,000).

Density fill
------------

The kit's density deck on run 004's top found Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 under their
global minimums (29.8%, 22.2%, 13.2%, 16.1%, 15.6%, 12.3%, 5.7% and 16.3%). Each level's GDS now carries
its own fill, and the sign-off configuration of both levels turns the density rules on.

The rows cover most of each level and leave no room for Activ fill between their wells, so the empty
stretches of the rows take decap cells ahead of the filler cells, with a site of plain fill at each end
(23,451 decaps in the lane, 143,440 in the top). Run on the routed databases with no site at the ends,
the router's checker found no marker either, but the margin stays, since a decap's Metal1 comes to
0.155 um from its edge. A first pass at the top failed the placement check: a stretch must also end at
placement blockages and at the sites of the row, since blockage edges are not on them.

The GDS fill (``flow/fill.py``) draws boxes on the filler datatype in the level's top cell after the GDS
is streamed, in tiles of 240 um on several threads. One fixed grid per pattern left the logic band of the
lane at 14% to 21% Metal2, since the gaps between the routed wires rarely line up with it; trying each
pattern again on grids shifted by fractions of its pitch took the lane's Metal2 from 34.5% to 38.0%. The
first lane run failed DRC on 112,340 fill edges off the kit's 5 nm grid, where a shift of a third of a
pitch fell between grid points; the shifts are now rounded to the grid.

The lane's TopMetal2 fill leaves a band free wherever the top's straps cross it, a strap every 24 um,
centred 0.84 um above the lane's lower edge. The top takes its strap offset from the lane's position and
the same settings, so the two cannot drift apart. The supply taps, 16 um pads in run 004, are now 16 um
lengths of the 4 um straps, since a pad would reach into the lane's fill; the taps keep their places.

.. list-table:: Density with fill, from the kit's density deck in the sign-off runs
   :header-rows: 1

   * - Layer
     - Lane
     - Top
     - Rule
   * - Activ
     - 39.17%
     - 38.90%
     - 35 to 55%
   * - Metal1
     - 40.04%
     - 41.40%
     - 35 to 60%
   * - Metal2
     - 36.02%
     - 42.95%
     - 35 to 60%
   * - Metal3
     - 38.51%
     - 42.14%
     - 35 to 60%
   * - Metal4
     - 40.06%
     - 43.50%
     - 35 to 60%
   * - Metal5
     - 51.49%
     - 49.99%
     - 35 to 60%
   * - TopMetal1
     - 35.56%
     - 35.08%
     - 25 to 70%
   * - TopMetal2
     - 30.98%
     - 47.39%
     - 25 to 70%

The fill takes about 3 minutes for the lane and 7 for the top on 8 threads. With the density rules on,
DRC took 453 s at the lane and 2,370 s at the top, against 312 s and 1,512 s in run 004. Windows of
800 um passed on every layer; the kit's SRAMs reach the windows' minimums on Metal1 to Metal4 by their
own layout, and no window needed listing.

Fill and timing
---------------

Sign-off extracts from the database, which has no fill. ``make check-fill-timing`` times each level in
every mode with the metal fill of its GDS added to a copy of the database as one grounded net, an upper
bound on floating fill, at the corner parasitics that sign-off uses. It raises the total net capacitance
by 12.4% in the lane and 11.4% at the top. From ``build/LEVEL/final/fill_timing/summary.txt``, worst
slack in ns, without and with the fill (the other modes lie between)::

   tbims_lane  func  slow   setup  0.844  0.705  -0.139     hold  0.258  0.279
   tbims_lane  func  fast   setup  1.225  1.226  +0.000     hold  0.072  0.080
   tbims       func  slow   setup  0.765  0.611  -0.154     hold  0.370  0.382
   tbims       func  fast   setup  2.694  2.646  -0.048     hold  0.069  0.117
   tbims       shift fast   setup  4.100  4.090  -0.011     hold  0.069  0.117

The worst setup loses at most 0.154 ns at the top and 0.139 ns in the lane, which the sign-off slack of
both levels (+0.734 ns and +0.952 ns) covers with room. Hold rises in every mode, since the added
capacitance slows data more than it moves the clocks; the most that any one endpoint loses is 0.039 ns
at the top and 0.015 ns in the lane, on endpoints with more than 0.1 ns. The largest loss of any
endpoint, 0.69 ns, falls on weak drivers of long nets with several nanoseconds of slack. Paths from the
top into a lane are timed against lane views without the lane's fill.

A first version kept metal fill only 0.5 um from every wire, clock nets included. The top's tree then
read 0.25 ns later with the fill grounded, every port budget moved with it, and one port path went to
-0.096 ns; hence the 2 um keep-out around the clock nets.

Hold at the fast corner
-----------------------

On run 004's top, sign-off gave +0.040 ns of hold at the fast corner (shift, ``scan_in[1]`` to
``u_front_reset.stage1``), where the routed hold repair saw +0.097 ns. The difference was traced one step
at a time on run 004's database, in shift mode at the fast corner:

.. list-table::
   :header-rows: 1

   * - Parasitics and order
     - Hold (ns)
     - Mean ``clk`` arrival (ns)
   * - The repair as it was: nominal extraction, constraints read before the parasitics
     - +0.097
     -
   * - Parasitics read before the constraints, as sign-off reads them
     - +0.067
     - 1.313
   * - and the technology LEF's via resistances
     - +0.093
     - 1.368
   * - and the fast corner's capacitance, 0.88 of nominal
     - +0.048
     - 1.313
   * - Sign-off's own fast SPEF in the same script
     - +0.038
     - 1.300
   * - Sign-off
     - +0.040
     - 1.300

Three causes add up. Sign-off reads one extraction at every corner with the SPEF's capacitance unit
scaled to 0.88 at the fast corner and 1.12 at the slow one; the smaller capacitance makes the long core
clock tree 53 ps earlier while the register-port tree barely moves, and the path crosses from one to the
other. The SDC's port budgets count from the mean clock arrival at the moment it is read, and the flow read
it before any parasitics, so the reference register was chosen on unloaded wires. And the databases hold
the platform's estimate values for the vias (2 ohm for Via1 to Via4), a tenth of the technology LEF's,
which extraction takes unless told otherwise; total net resistance came to 0.35 of sign-off's. The rest,
8 ps, is the flow's extractor, which reads about 1% more capacitance than sign-off's.

The repair, the flow's timing summary and the routed views now extract with the LEF's via resistances,
scale the SPEF to the corner and read it before and after the constraints. On run 004's databases:

.. list-table:: Worst slack of run 004's top as the flow saw it, before and after (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Setup, sign-off
     - Hold before
     - Hold after
     - Hold, sign-off
   * - func, mbist
     - slow
     - +0.668
     - +0.437
     - +0.541
     - +0.110
     - +0.215
     - +0.240
   * - func, mbist
     - fast
     - +2.976
     - +2.970
     - +2.926
     - +0.097
     - +0.087
     - +0.084
   * - shift, capture
     - slow
     - +3.630
     - +3.613
     - +3.619
     - +0.110
     - +0.215
     - +0.240
   * - shift, capture
     - fast
     - +4.290
     - +4.298
     - +4.300
     - +0.097
     - +0.048
     - +0.040

The lane moved by at most 6 ps in any mode and corner and needed no repair. Run on run 004's routed top
before its repair, the new repair found -0.017 ns (flow constraints) and +0.048 ns (shift) at the fast
corner, where the old one had seen -0.039 ns and missed the shift mode; it added 292 buffers and routed
489 nets again, with no router marker after. In this run's layout:

::

   eco hold flow fast: worst hold slack 0.041 ns, margin 0.050 ns
   eco hold flow fast: 807 nets to route again
   eco hold flow fast: worst hold slack 0.089 ns after the repair
   eco hold shift fast: worst hold slack 0.089 ns, margin 0.050 ns

The repair inserted 498 hold buffers, and the router left no marker.

Sign-off gives +0.088 ns of hold at the fast corner in this layout, where the repair's last session read
+0.089 ns.

Setup at the top
----------------

The ten worst setup paths of each mode at the slow corner in run 004 fell into five groups, the same in
``func`` and ``mbist``:

.. list-table:: Run 004, sign-off, slow corner (ns)
   :header-rows: 1

   * - Path
     - Slack
   * - ``ro_data_q[121]`` (lane 3's readout register) to ``u_summer.east_sum[38]``
     - +0.541
   * - ``lane_ready_q[3]`` to ``u_seqgen.chip_time[23]``
     - +0.548
   * - ``ro_valid_q[0]`` (lane 0) to ``u_summer.west_sum[40]``
     - +0.725
   * - ``u_ws_arbiter.g_sram[2].data[1]`` to ``u_transform.write_data[51]``
     - +0.729
   * - ``stat_sat_q[0]`` to ``u_regs.sat_count[28]``
     - +0.844

The readout pins of each lane stand at its north edge in the corner that faces the centre, the readout
registers above them in the north channel, and the summer in the north channel over the centre region. The
nets run on Metal3 and Metal5 at 1.02 to 1.06 times their bounding box, with no detour, but those of lanes
0 and 3 are about 1 mm long: 54 register outputs were over 700 um. The worst, ``ro_data_q[121]``, ran
1,036 um (773 um on Metal3, 250 um on Metal5) from an ``sdfrbpq_1`` with no buffer, loaded 190 fF and took
1.159 ns from clock to output at a slew of 1.195 ns. In run 003 the same net was 627 um from an
``sdfrbpq_2`` and took 0.694 ns. Run 004's east-column guide moved global placement as a whole, the tree
came out with the north channel's registers clocked about 0.3 ns after the centre's, and the timing repair,
which stops once every estimated slack is positive, left the long nets as they were; sign-off's maximum RC
then took another 0.2 ns.

The repair after the tree and at global route now keeps 0.8 ns in hand on every path
(``SETUP_SLACK_MARGIN`` in the top's settings). The readout registers of lanes 0 and 3 drive a buffer
within 70 um, and the adder's long nets are buffered too, while placement and the tree stay as they were.
Moving the readout registers of lanes 0 and 3 nearer the summer was tried as well: it shortened the long
nets (54 over 700 um down to 3) but rebuilt the clock tree each time, with mean latencies from 3.35 to
4.09 ns, and lost more on the crossing below than it gained; none was kept.

.. list-table:: Worst setup of each group at the slow corner (ns): run 004 at sign-off, this run in the flow's timing on sign-off's RC

   :header-rows: 1

   * - Group
     - Run 004
     - This run
   * - ``east_sum`` (lane 3's readout)
     - +0.541
     - +1.535
   * - ``chip_time`` (lane ready)
     - +0.548
     - +1.196
   * - ``west_sum`` (lane 0's readout)
     - +0.725
     - +1.132
   * - ``write_data`` (transform)
     - +0.729
     - +0.982
   * - ``sat_count`` (status)
     - +0.844
     - +1.174

With the readout paths buffered and the lane views now written at each corner's RC, the top's tree came
out with a mean latency of 3.79 ns at the slow corner instead of 3.28 ns, and a test path became the
worst. Chain 1's share of the top's flops began on the register port's flops, so in ``func`` and
``mbist`` its input from ``scan_in[1]`` was a crossing from ``clk`` into ``reg_clk``, bounded at one core
period with the clocks' latency ignored, while its input budget of 3.48 ns counts from the mean arrival of
``clk`` at the top's registers. With the hold delay that the test modes need on that input
(``dlygate4sd3_1``, 0.68 ns at the slow corner), sign-off gave +0.277 ns, and with the fill grounded the
path read -0.096 ns, since the fill made the core tree 0.25 ns slower. Two changes followed: metal fill
keeps 2 um from the clock nets' wires on their own layer and the layers beside them, which took the
tree's shift under grounded fill from 0.25 to 0.06 ns, and each chain's share now starts on the core
clock's branches, which removes the crossing::

   before: +0.2774  scan_in[1] -> u_reg_front.wdata[13] (SCD)            sign-off, func, slow
   after:  +0.7337  u_lane3 (scan_out[1]) -> scan_out_flop_13            sign-off, func, slow
           +0.9142  u_summer.west_sum[1] -> u_summer.write_data[40]      worst path of the function

The new worst path is also a test path: the lane's closing scan latch, which opens on the falling edge,
to the flop beside ``scan_out[13]`` 5 mm away, timed in every mode.

Not done, and weaknesses
------------------------

- The top's clock tree moves with any change of placement: mean latencies from 3.2 to 4.5 ns at the slow
  corner were seen for layouts that differed only in their placement (4.23 ns in the final one, in flat
  timing). Every port budget counts from it; the tree itself was not reworked.
- The new worst setup path at the top, from lane 3's closing scan latch to the flop at ``scan_out[13]``
  (+0.734 ns), is a test path timed in the functional modes too.
- The fill's effect on timing is bounded with grounded fill; floating fill was not timed, and the top and
  the lanes were not timed flat with fill in both.
- The kit's fill generator, which fills inside a seal ring only and draws fixed patterns, was not run: a
  block has no seal ring, and its TopMetal2 pattern (5 x 10 um every 8 x 13 um) gives at most 26% in the
  lane's bands between the top's straps, against a minimum of 25%. The fill here uses the kit's rule values
  with its own patterns.
- The SPEF files handed over leave out the fill, as sign-off's do.

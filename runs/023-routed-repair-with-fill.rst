Run 023: the top's routed repair with the density fill
=======================================================

Run 022's top failed ``check-fill-timing`` at 140 MHz: with the fill extracted as grounded metal, setup
at the slow corner in ``func`` and ``mbist`` read -0.086 ns at the summer's ``east_sum[35]`` and -0.071 ns
at ``east_sum[36]``. This run read those paths and every path near the margin, added one repair to the
top's route stage that sees the fill, and built the top again from its global route (build ``b17``,
7.143 ns, 8 threads). Placement, clock tree and global route are run 022's; the lane was not rebuilt.

Cause
-----

Both summer paths end in the same stage. The first adder stage of the summer has its adders in the north
channel at x 3,780 to 3,900 um, beside their 80 inputs in the readout registers of lanes 2 and 3, and its
41 sum registers in the gap at x 3,000 um, beside the second stage and the working set, so every sum bit
crosses 0.7 to 0.9 mm of the channel. No guide places the summer; its inputs lie 1 mm from the gap on
either side, so any draw of the placement gives such wires. The repairs size these stages for their
slack without the fill, and with +0.34 to +0.45 ns in hand they left minimum-size gates on the wires:

.. list-table:: Run 022, slow corner, 7.143 ns, without and with the fill
   :header-rows: 1

   * - Endpoint
     - Slack
     - Long stage
     - Load, slew, delay without the fill
     - With the fill
   * - ``east_sum[35]``, from ``ro_valid_q[3]``
     - +0.454 / -0.086 ns
     - ``remap8279`` (``sg13g2_xnor2_1``, x 3,781 um) to ``_16817_`` (x 3,017 um), 764 um
     - 0.087 pF, 1.128 ns, 0.937 ns
     - 0.122 pF, 1.568 ns, 1.268 ns
   * - ``east_sum[36]``, from ``ro_data_q[120]``
     - +0.340 / -0.071 ns
     - ``remap8278`` (``sg13g2_xnor2_1``, x 3,791 um) to ``_16827_`` (x 3,005 um), 792 um
     - 0.098 pF, 1.272 ns, 1.030 ns
     - 0.124 pF, 1.603 ns, 1.277 ns
   * - ``transform.write_data[50]``, from ``ws_arbiter.g_sram[0].data[1]``
     - +0.419 / +0.073 ns
     - the read flop (``sg13g2_sdfrbpq_1``, x 2,064 um at the working set's outputs) to the transform in
       the gap, about 1 mm
     - 0.144 pF, 0.910 ns, 0.956 ns
     - 0.196 pF, 1.234 ns, 1.181 ns

The next endpoints with the fill were the transform's ``write_data`` bits 52, 51, 47, 34, 27, 45, 42, 44
and 105 (+0.112 to +0.291 ns), all behind the same read flops. Below them lie the working set's reads
into ``ws_arbiter`` (+0.289 ns without the fill), which the fill does not move. The fill added 12.8% to
the top's net capacitance in all, but up to twice the capacitance of a wire in an empty channel: over the
top's 3,372 nets of more than 0.02 pF the median rose 10%, the 99th percentile 71%. Without the fill run
022's top had 121 nets whose driver slew passed 1.0 ns at the slow corner; with the fill of this run's
first pass, before its repair, 195.

Fix
---

``flow/eco_setup_fill.tcl`` runs in the top's route stage after the clock trim and ahead of the hold
repair. A first pass through fill cells, finish and ``flow/fill.py`` gives the fill, whose 683,492 boxes
join the routed database as one grounded special net, as in the fill timing check. With the slow
corner's parasitics and the flow's constraints at 7.143 ns, every net whose driver's slew with the fill
passes 1.0 ns gets an ``sg13g2_buf_4`` beside its driver, which takes the wire and all the loads; clock
nets and the nets of macros and lanes are left alone. Setup is then repaired to 0.2 ns with the fill,
where needed. The fill net is removed before the nets of new, sized or moved cells are routed again::

   eco setup fill: 683492 fill boxes, worst setup slack -0.083 ns with the fill, margin 0.200 ns
   eco setup fill: 195 nets over a driver slew of 1.00 ns with the fill
   eco setup fill: 0 of them still over it behind their buffers
   eco setup fill: worst setup slack 0.301 ns with the fill as the repair estimates it
   eco setup fill: 195 cells added, 1 sized or moved, 391 nets to route again
   eco setup fill: worst setup slack 0.293 ns without the fill after the repair

No setup repair was needed behind the buffers. The router left no violation.

Two other forms were tried on run 022's routed database and not kept. Setup repair alone, to 0.2 ns with
the fill, sized 15 cells up (the readout buffers of lane 3, carry gates of the east sum and the
transform's first gates) and moved 6; ``check-fill-timing`` at 140 MHz then read +0.174 ns, but both
``sg13g2_xnor2_1`` stages kept their wires (1.27 ns each with the fill), since the paths met their margin
through the gates upstream. The layout program's own design repair, held to the same slew bound, buffered
3,512 nets with 4,143 buffers, most of them nets over the lanes that it sharpens against crosstalk, which
no limit asks for, so the flow now inserts the buffers itself.

Result
------

The paths of the table, with the fill, in this run's final layout:

.. list-table:: Slow corner, 7.143 ns, with the fill
   :header-rows: 1

   * - Endpoint
     - Run 022
     - Run 023
     - Long stage in run 023
   * - ``east_sum[35]``
     - -0.086 ns
     - +0.947 ns
     - ``remap8279`` 0.182 ns into ``eco_drive9759`` (``sg13g2_buf_4``), which drives the wire in 0.311 ns
   * - ``east_sum[36]``
     - -0.071 ns
     - +0.990 ns
     - ``remap8278`` 0.172 ns, ``eco_drive9725`` 0.311 ns
   * - ``transform.write_data[50]``
     - +0.073 ns
     - +0.349 ns
     - from ``g_sram[0].data[12]``, whose longest stage is a repair inverter of 0.505 ns

``check-fill-timing`` at 140 MHz::

   mode     corner    setup  filled  change endpoint     hold  filled  change endpoint
   func     slow      0.289   0.298  +0.008   -0.920    0.309   0.311  +0.003   -0.070
   func     fast      2.295   2.241  -0.054   -0.291    0.068   0.092  +0.024   -0.065
   mbist    slow      0.289   0.298  +0.008   -0.920    0.309   0.311  +0.003   -0.070

The worst setup with the fill is now the working set's reads, which the fill does not slow. With the final
fill, 6 nets have a driver slew between 1.0 and 1.10 ns (2 without the fill): the first pass's fill put
them under the bound, and the final fill differs around the nets routed again.

Sign-off
--------

SIGNOFF PASS at ``tbims_lane`` (29 checks), ``tbims_lane_140`` (29), ``tbims`` (30) and ``tbims_140`` (30),
each with its figures written to ``runs/signoff.csv``::

   SIGNOFF PASS tbims_140: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tbims: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's recorded figures equal run 022's. The top's:

.. list-table:: Run 022 against this run, top
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 023
   * - setup slack at 8.695 ns
     - +1.486 ns
     - +1.678 ns (a scan path from a lockup latch into lane 0, timed in ``func``)
   * - setup slack at 7.143 ns
     - +0.288 ns
     - +0.288 ns (the working set's reads)
   * - hold slack, fast corner
     - +0.066 ns
     - +0.066 ns
   * - power at the workload, 115 / 140 MHz (whole block)
     - 57.93 / 70.28 mW
     - 57.94 / 70.28 mW
   * - static drop in the top, VDD / VSS, 115 MHz
     - 0.35% / 0.30%
     - 0.35% / 0.30%
   * - placed cells, cell area
     - 18,402, 330,607 um2
     - 18,597, 333,438 um2
   * - wire length
     - 2,512,406 um
     - 2,514,174 um
   * - hold buffers, clock buffers and inverters
     - 288, 580
     - 288, 580

Own checks and LVS
------------------

Every own check passes on the final layouts, in four parts of ``make own-checks`` (the layout checks,
stuck-at and simulations with ``flat-timing``, ``clock-balance`` and ``check-fill-timing`` at both
clocks; ``lockstep``, ``crossings`` and ``crossings-bad``; ``check-supply``, ``check-grid-current`` and
``check-handoff`` at each clock after its sign-off runs). ``scan-check`` (16 chains of 488 to 490
flops), ``scan-sim``, ``atpg`` (98.41% whole block, 98.44% lanes, 98.31% top; 2,865 patterns, 56.5 ms at
25 MHz), ``atpg-bad``, ``atpg-prove``, ``atpg-sim`` (20,512,100 bits in 16 slices; the stuck pin B2 of
``_14862_`` fails at 194 patterns, all that detect it), ``netlist-mbist``, ``netlist-xcheck``,
``check-topmetal2`` (21,991 wide shapes), ``check-spares`` (top 92 clusters, farthest cell 140.9 um),
``check-regions``, ``check-floorplan-final`` and ``check-antenna-strict`` pass, and at both clocks
``flat-timing`` (func setup at 7.143 ns +0.080 ns in the flow's extraction), ``clock-balance`` (lanes'
pins 0.889 ns, 0.036 ns apart; top 1.992 ns, skew 0.203 ns; lanes -0.031 to +0.039 ns from the top),
``check-supply``, ``check-grid-current`` (worst follow-pin rail 0.543 at 115 MHz and 0.661 at 140 MHz,
taps 8.5 to 11.1 and 10.4 to 13.5 mA), ``check-fill-timing`` (top with the fill +1.545 ns at 115 MHz,
+0.298 ns at 140 MHz) and ``check-handoff`` (within 0.39% of the period; least port margins 2.33 ns and
1.17 ns of setup, 0.14 ns of hold). ``signoff/pending`` is empty.

``make idle-power``: 27.55 mW for the whole block, the top's own cells 13.99 mW, the lane 3.392 mW.
Physical LVS: the lane matches (25 min, 1.0 GB) and its bad case mismatches; the top matches (95 min,
2.5 GB) and its bad case mismatches (88 min).

CI (``.ci/run``, empty HOME) passed on a clean clone of 2f89973 in 531 s. Not run: the release run, and
the ECO drill on this run's layouts.

Run 006: release 1.0, hand-off views and supply grid currents
=============================================================

This run is the release of the block. ``make release THREADS=8`` in a clean clone of commit 951aab7
built both levels from the RTL to GDS, ran the sign-off command on each level with the release bars
(``--release``), ran every own check and collected the hand-off. The layout is that of run 005: the final
DEFs of both levels are byte for byte those of run 005, and the filled GDS files differ from run 005's
only in their date records, since no layout input changed. The new work is the hand-off (``make handoff``
and the own check ``check-handoff``) and the check of the supply grid's currents
(``check-grid-current``).

A first release run at commit c6723f3 passed in the same way, with the same figures. A separate
``make handoff`` from a clean checkout then failed in the scan trace::

   [ERROR ORD-0054] odb file flow/scan_trace.tcl is invalid: not an OpenROAD database file
   make: *** [flow/scan.mk:24: build/scan/tbims.trace] Error 1

The trace rule takes the latest database of each level, which make chooses when it reads the makefile.
A clean checkout has none then, so the rule was given its own script as the database. ``make handoff``
now traces the scan definitions in a make of its own once the layout exists, and the release was run
again at that commit. ``make handoff`` alone, from another clean clone of 951aab7 at 7 threads, then ran
through in 13 minutes, and its final DEFs equal the release run's.

Sign-off
--------

Lines from the two sign-off runs with ``--release``. The figures equal run 005's, and the record check
holds them to ``runs/signoff.csv``. At a release the sign-off command leaves out the kit's extra DRC rules
on a level of over 10,000 cells, so DRC took 404 s and 1,840 s against run 005's 453 s and 2,370 s.
Run 005 ran those rules on the same GDS and passed::

   tbims_lane  PASS  lock     2 of 2      PASS  slack  84 of 84     PASS  drc  3 of 3 (404 s)
   tbims_lane  PASS  lvs     10 of 10     PASS  ir      2 of 2      PASS  crossings  8 of 8
   tbims_lane  PASS  goals    2 of 2      PASS  record 18 of 18
   tbims_lane  figures: setup_slack_ns=0.95219 hold_slack_ns=0.072462 power_mw=13.001 die_area_um2=9.2639e+05
   tbims_lane  SIGNOFF PASS tbims_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tbims       PASS  lock     2 of 2      PASS  slack  96 of 96     PASS  drc  3 of 3 (1,840 s)
   tbims       PASS  lvs     11 of 11     PASS  ir      2 of 2      PASS  crossings  12 of 12
   tbims       PASS  goals    2 of 2      PASS  record 16 of 16
   tbims       figures: setup_slack_ns=0.73369 hold_slack_ns=0.088116 power_mw=72.266 die_area_um2=7.0429e+06
   tbims       SIGNOFF PASS tbims: 31 passed; not applicable: frozen, rebuilt, faults

The own checks that followed (``build/checks/summary.txt``)::

   PASS scan-check      PASS scan-sim        PASS netlist-mbist       PASS netlist-xcheck
   PASS flat-timing     PASS clock-balance   PASS check-topmetal2     PASS check-supply
   PASS check-grid-current                   PASS check-regions       PASS check-floorplan-final
   PASS check-antenna-strict                 PASS check-fill-timing   PASS check-handoff

The release run took 73 minutes on 8 threads: both flows to GDS with fill and views, the two sign-off
runs, the 14 own checks and the hand-off. The scan shift simulations, MBIST runs and every other own check
gave exactly run 005's results; the test-mode document lists them.

Hand-off timing
---------------

``check-handoff`` reads each mode's hand-off SDC once, in a fresh timing session with only the hand-off
netlist, the SPEF of the corner and the Liberty of the cells, the SRAMs and, at the top, the lane's
hand-off view. Worst slack in ns, from ``build/handoff_check/timing.tsv``; ``mbist`` equals ``func`` and
``capture`` equals ``shift`` in every figure:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
     - Largest difference, % of the period
   * - top
     - func
     - slow
     - +0.767
     - +0.734
     - +0.368
     - +0.365
     - +0.38
   * - top
     - func
     - fast
     - +2.695
     - +2.681
     - +0.093
     - +0.088
     - +0.17
   * - top
     - shift
     - slow
     - +3.166
     - +3.177
     - +0.368
     - +0.365
     - -0.02
   * - top
     - shift
     - fast
     - +4.103
     - +4.107
     - +0.093
     - +0.088
     - +0.01
   * - lane
     - func
     - slow
     - +0.844
     - +0.952
     - +0.256
     - +0.259
     - -1.24
   * - lane
     - func
     - fast
     - +1.225
     - +1.266
     - +0.072
     - +0.073
     - -0.47
   * - lane
     - shift
     - slow
     - +7.117
     - +7.213
     - +0.256
     - +0.259
     - -0.24
   * - lane
     - shift
     - fast
     - +7.486
     - +7.527
     - +0.072
     - +0.073
     - -0.10

No difference reaches 2% of the period. The largest, the lane's setup at the slow corner in ``func``, is
0.108 ns on the same endpoint (``u_correct.tree[0].sum[111]/D``). The hand-off SPEF is the flow's own
extraction, while sign-off extracts again from the DEF with the same rules in another tool, and the flow's
holds more wire capacitance: 94.97 pF against 91.34 pF in the lane (+4.0%) and 363.06 pF against
357.49 pF at the top (+1.6%). The lane's session from the hand-off files gives exactly the flow's own
final figure (+0.844 ns), so the files are read as they were written. The top's clock arrivals read up to
0.05 ns later than sign-off's for the same reason. No session leaves an endpoint unconstrained. Ten
inputs of the top (``reg_addr[1:0]``, ``reg_wdata[31:24]``) drive nothing in the hand-off netlist,
because the netlist leaves out the antenna diodes that are their only load, and the check lists them
apart.

The hand-off constraints count every budget from the register nearest the mean clock arrival at both
corners. The first version read the level at the slow corner alone without parasitics, so its reference
register for ``reg_clk`` was another one than sign-off's.

Port arcs
---------

``flow/check_port_arcs.py`` holds every arc of the top's slow and fast views to the port budgets of the
hand-off SDCs, with the mean register arrival that the views imply (``clk`` 3.947 ns slow and 1.637 ns
fast from the pin). Every port group passes at both corners. The least margins are 2.05 ns of setup
(``out_ready``, slow) and 0.18 ns of hold (``reg_rdata[0]``, fast). The integration notes list every
group. The views carry no on-chip variation derate, so the margins lie above the sessions' own port
slacks (the events' hold at the slow corner: +0.890 ns against +0.449 ns). The slow view with the
``gate_out`` arcs 5 ns longer fails on ``gate_out`` alone::

   gate_out: slow setup -1.623 gate_out (func, arc 10.506 session +3.025); slow hold +6.501 ...: miss
   port arcs: FAIL gate_out: slow setup margin -1.623 ns at gate_out

Supply grid currents
--------------------

The sign-off drop analysis writes the current of every resistor of the grid. ``flow/grid_current.py``
scales them to 1.25 times the workload's power, finds the width of the wire, cell pin or macro pin that
each lies on and the cuts of each via array, and compares the density with the kit's DC limits (SG13G2
Process Specification, section 2.15 Maximum Current Densities). Those are rated for 11 years at 105 C,
and the kit gives no rule for the slow corner's 125 C, so the check halves them: Black's equation with a
current exponent of 2 and an activation energy of 0.9 eV gives a factor of 0.4997, which is the project's
assumption. Worst of each layer at the top, at 1.25 times the power::

   Metal1     0.286 mA/um    ratio 0.413  a 0.26 um pin finger of sg13g2_decap_8, narrow-line limit 0.692
   Via1..4    0.017 mA/cut   ratio 0.084  0.084 mA in 5 cuts, limit 0.200
   Metal4     0.019 mA/um    ratio 0.018  SRAM supply pin, 2.81 um
   Metal5     0.014 mA/um    ratio 0.014  strap, 2.00 um
   TopVia1    0.042 mA/cut   ratio 0.060  0.084 mA in 2 cuts, limit 0.700
   TopMetal1  1.473 mA/um    ratio 0.196  a lane's supply pin, 2.20 um, limit 7.496
   TopVia2    1.684 mA/cut   ratio 0.337  3.368 mA in 2 cuts beside tap 1 of VSS, limit 4.997
   TopMetal2  1.987 mA/um    ratio 0.248  the strap beside tap 6 of VDD, 4.00 um, limit 7.996

The lane's worst is Metal1 at a ratio of 0.29. The six taps of each rail give 75.16 mA, against
75.28 mA from the power over 1.2 V, from 10.4 mA (the two taps over the centre region) to 14.2 mA. No
segment is over its limit, so the grid was not changed. Three copies of the lane's table must fail, each
on its own miss: one Metal5 wire at 4 mA (ratio 2.50), the same wire moved 3 um off its strap, and its
line cut short.

What was not run
----------------

- The hand-off views were not read by a chip-level flow. The check reads them back in the timing tool
  that wrote them.
- The current limits at 125 C rest on the project's derating, not on a figure of the kit.
- The views carry no on-chip variation derate, and the hand-off netlist leaves out the antenna diodes.

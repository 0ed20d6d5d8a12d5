Run 004: supply taps, routed hold repair and the own checks, from a clean checkout
==================================================================================

Run 003 passed the sign-off command at both levels, but with the supplies fed at every TopMetal2 strap,
with the timed shift runs reporting timing-check violations, and without the project's own layout checks.
This run closed those items. The layout was built by ``make signoff`` in a clean clone of commit e553702
(lane, top, views, both sign-off runs and every own check); the recorded figures were then renewed from
that layout in commit 22e4ea5, and ``make signoff`` was run again in the same clone at that commit, which
rebuilt nothing and ran both sign-off runs and the own checks.

Sign-off
--------

Lines from the two sign-off runs of ``make signoff`` at commit 22e4ea5::

   tbims_lane  PASS  slack   84 of 84     PASS  drc  3 of 3 (312 s)    PASS  lvs  10 of 10
   tbims_lane  SIGNOFF PASS tbims_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   tbims       PASS  slack   96 of 96     PASS  drc  3 of 3 (1,512 s)  PASS  lvs  11 of 11
   tbims       PASS  gatesim 24 of 24     PASS  mutants  2 of 2        PASS  ir   2 of 2
   tbims       figures: power_mw=71.81 setup_slack_ns=0.54109 hold_slack_ns=0.040236 cell_area_um2=3.0554e+05
   tbims       SIGNOFF PASS tbims: 30 passed; not applicable: lock, frozen, rebuilt, faults

The own checks that followed (``build/checks/summary.txt``)::

   PASS scan-check      PASS scan-sim       PASS netlist-mbist     PASS netlist-xcheck
   PASS flat-timing     PASS clock-balance  PASS check-topmetal2   PASS check-supply
   PASS check-regions   PASS check-floorplan-final                 PASS check-antenna-strict

Supply taps
-----------

Six 16 um pads per rail on TopMetal2 (``flow/supply_taps.tcl``) are now the top's only supply pins, and
``[power] sources`` in the sign-off configuration names the same points. Fed there, the drop of the top
rose from the 0.061% of the grid fed at every strap to 0.52% on VDD, with the worst cells in the south
channel between taps::

   PASS  ir           2 of 2 items passed
   drop/VDD  0.51883 % (at most 1), 6.23 mV at clkbuf_leaf_271_clk (5063.98, 72.311)
   drop/VSS  0.374 % (at most 1), 4.49 mV at clkbuf_21_3_0_clk (5033.24, 75.387)

``flow/check_supply.py`` adds the top's drop at the lane pins to the lane's own::

   VDD: top 0.275% at the lane pins (worst in the top 0.519%), lane 0.050%, sum 0.325% (at most 1.6%)
   VSS: top 0.254% at the lane pins (worst in the top 0.374%), lane 0.061%, sum 0.315% (at most 1.6%)

Gate pulse register and routed hold repair
------------------------------------------

The ``gate_out`` register moved from the sequence generator's guide to the east column by its pin, as the
plan has it. That reshuffled the scan chains, and chain 2 began at a status register 1.2 mm from its
``scan_in`` pin with no buffer between. The placement estimates had given that wire 0.23 ns, extraction
gave 0.04 ns, and hold at the slow corner failed after routing (-0.144 ns). A second miss came from the
port budgets: a session with both corners loaded takes a reference register that suits both, while
sign-off takes each corner's own mean, and ``out_data`` missed hold at the fast corner (-0.039 ns, 13
endpoints). ``flow/eco_hold.tcl`` now repairs hold on the routed database, one mode at one corner a
session with extracted parasitics, and routes only the nets that changed::

   eco hold flow fast: worst hold slack -0.039 ns, margin 0.050 ns
   eco hold flow fast: 373 nets to route again
   eco hold flow fast: worst hold slack 0.097 ns after the repair

.. list-table:: The top in ``func``, the flow's own timing after routing (ns)
   :header-rows: 1

   * - Layout
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - Taps, register in the centre
     - +0.891
     - +0.116
     - +0.052
   * - Register in the east column
     - +0.670
     - -0.144
     - -0.039
   * - With the routed hold repair
     - +0.668
     - +0.110
     - +0.097

Sign-off reads setup 0.37 ns lower than run 003 (+0.541 ns against +0.909 ns, at its maximum RC). The
worst path now runs from a lane's readout register to the summer; the placement moved as a whole with
the new guide, and no path of the east register is among the worst.

Timed shift runs
----------------

The SDF of the shift runs had lost the SRAMs' own setup and hold checks, so the SRAM models held every
input to a built-in 1 ns. With the checks kept, both timed runs report no violation, and a run with one
working-set SRAM's clock 1 ns late must fail (1,894 hold violations on that SRAM).

Own checks
----------

The stricter copy of the kit's antenna deck, the TopMetal2 wide-line spacing, the clock balance across
the hierarchy and the utilization of the regions joined ``make signoff``, each with a case that must fail.
On the routed lane, repair had put inverter pairs into three scan chains, which the floorplan check now
follows. The results stand in the verification document.

Not done
--------

No metal fill is inserted. The kit's density deck on the routed top of run 003 (17 minutes) finds
Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 under their global minimum density and Metal1 to Metal5
under 25% in 28 windows of 800 um each. Fill is left to chip assembly, since the signed-off GDS must be
the database's.

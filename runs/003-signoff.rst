Run 003: sign-off of both levels on the routed layout
=====================================================

Both levels were taken to GDS with the layout of run 002 and the top's scan chains stitched (16 chains of 483 to 485 cells, 45 lockup latches), and the sign-off command was run on each level, the lane first, on the RTL of commit 2ae7f15.

Lane
----

The whole run gave ``SIGNOFF PASS tbims_lane: 29 passed``. Lines from its report::

   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.95219 hold_slack_ns=0.072462 power_mw=12.983 cell_area_um2=2.0153e+05

Top
---

The first whole run of the top failed two checks, both on the scan insertion rather than the design.

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - gatesim, 0 of 24
     - ``[4000] %Error: tbims_lane.sv:346: Assertion failed in tbims_tb.dut.u_u_lane0``
     - From a random or all-ones start the top's synchronized core reset could power up low, so the lane's pin saw no edge and the simulator left the lane's own synchronizer released until the first clock edge, where the assertion was sampled. The lane's assertions are now off while either the pin or the synchronized reset is low. 24 of 24 runs then passed.
   * - equiv and rtl
     - ``16 of 1728 macro inputs differ from the RTL: u_lane3/scan_in[0] ...``
     - The lanes' scan inputs are tied low in the RTL and joined to the top's chains by the stitching. They are now held at 0 under ``[[inserted]]``, as the scan ports are. Both checks then passed, and the 13 undecided registers behind the lockup latches were decided.

The second whole run, with both fixes and the lane's passing run on the same RTL, gave ``SIGNOFF PASS tbims: 30 passed``::

   PASS  slack        96 of 96 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   figures: power_mw=72.357 setup_slack_ns=0.90865 hold_slack_ns=0.060556 cell_area_um2=3.0396e+05

Its figures are recorded in runs/signoff.csv.

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Chain lengths (``make scan-check``)
     - 483 to 485 cells, 0.4% apart, lane segments 318 and 319; the unbalanced case fails as it must
   * - Shift simulation (``make scan-sim``)
     - 16 chains, 4,106 bits compared, pass without delays and with slow and fast delays; a chain with one scan input tied low fails with 130 bits wrong. The timed runs report timing-check violations at a few instances (407 at slow on 4 instances, 53,137 at fast on 12, mostly SRAM input hold in the models' checks), which the shifted data survived; they are not explained yet.
   * - MBIST through the TAP (``make netlist-mbist``)
     - all 12 macros pass after 11,672 cycles; injected faults give exactly bit 5 and bit 10, and a fault held to the clean result fails
   * - Four-state reset check (``make netlist-xcheck``)
     - passes with all resets; fails with each reset left out
   * - Flat timing (``make flat-timing``)
     - the four lanes' and the top's routed netlists with their parasitics: setup +0.998 ns (``func``, slow), +2.241 ns (``shift``, slow), hold +0.036 ns (fast), TNS 0 in every mode, every driver annotated. The parasitics are the flow's nominal extraction, read at both corners.

Not run: the kit's stricter antenna deck on the merged GDS, metal fill and density, the own TopMetal2 spacing check, and the IR drop with the six supply taps per rail (the command's run fed the grid at its pins).

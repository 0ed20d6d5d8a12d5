Integration
===========

Thunderbird-IMS is handed to chip assembly as one hardened block, ``tbims``, with the four lanes inside it
as a hardened block of their own (``tbims_lane``). ``make handoff`` collects the views of both levels in
``build/handoff/`` with their checksums, and ``make scan-def`` adds the scan chain definition.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tbims.gds``, ``tbims_lane.gds``
     - layout of each level with its density fill; the top's GDS holds the lane's four times and the
       working-set SRAMs
   * - ``tbims.lef``, ``tbims_lane.lef``
     - abstract of each level: outline, pins, and obstructions on every layer it uses
   * - ``tbims_slow.lib``, ``tbims_typ.lib``, ``tbims_fast.lib`` (and the lane's)
     - timing view of each corner, each written in a session of its own with the clock tree's latency
   * - ``tbims.v``, ``tbims_lane.v``
     - final netlists; the top instantiates ``tbims_lane`` four times
   * - ``tbims_slow.spef``, ``tbims_typ.spef``, ``tbims_fast.spef`` (and the lane's)
     - parasitics of the final layouts at each corner, as sign-off reads them: the technology LEF's via
       resistances and the capacitance at 1.12, 1 and 0.88 of nominal; the fill is not in them
   * - ``tbims.def``
     - the top's final layout as DEF
   * - ``sdc/tbims_MODE.sdc``, ``sdc/tbims_lane_MODE.sdc``
     - constraints of ``func``, ``mbist``, ``shift`` and ``capture``, written out with the port budgets
       resolved against the routed clock tree
   * - ``tbims.scandef``
     - the 16 scan chains, their cells in order, lockup latches and the hold values of each test mode

Physical
--------

The block measures 5,877.6 x 1,198.3 um. Signals use Metal2 to Metal5, and the block's pins are on
Metal3 (west and east edges) and Metal4 (south and north edges), as the floorplan document lists them.
TopMetal1 carries the grid inside the block, and TopMetal2 its straps along the strip, so chip-level
wiring must not cross the block on any layer.

Supply enters at six taps per rail, 16 um lengths of the 4 um TopMetal2 straps, which are the block's only
supply pins:

.. list-table::
   :header-rows: 1

   * - Rail
     - y (um)
     - x of the six taps (um)
   * - VDD
     - 619.56
     - 489.8, 1469.4, 2449.0, 3428.6, 4408.2, 5387.8
   * - VSS
     - 595.56
     - 489.8, 1469.4, 2449.0, 3428.6, 4408.2, 5387.8

The static drop inside the block, fed at these taps, is 0.48% (VDD) and 0.38% (VSS) at the workload's
power of 72.3 mW, and 0.34% at the lanes' supply pins with the lanes' own drop. At 1.25 times that power,
where the limit of 2% applies, the block takes about 0.60% of it, and the chip's grid up to the taps
takes the rest.

The GDS carries its density fill: Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 on the kit's filler
datatype, drawn in the block's top cell and in the lane's, and decap cells in the rows. The kit's density
deck passes on the block alone, so chip fill should treat the block as a blockage; its abstract obstructs
every layer over the whole outline. Every input pin of both levels has an antenna diode beside it inside
the block.

Timing
------

``clk`` enters in the middle of the south edge. Its tree inside the block has a mean insertion delay of
4.23 ns at the slow corner and 1.76 ns at the fast corner to the top's registers, and the lanes' registers
lie within 0.12 ns of that. The timing views carry this latency. Every port budget of the block counts
from the mean clock arrival at its registers, so the chip's tree must deliver ``clk`` to the pin that
much ahead of the chip's own registers for the budgets of the constraints document to hold. ``reg_clk``
and ``tck`` serve only the west column.

Test
----

The test modes, the scan chains, MBIST through the TAP and the hold values of each mode are described
in the test-mode document. In shift and capture, ``clk`` and ``reg_clk`` must come from the same tester
edge, and the tester drives the three resets directly.

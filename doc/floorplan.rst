Floorplan
=========

The block is a strip of about 5:1. From west to east it holds a west column for the TAP, the register port
front end and the scan heads, lanes 0 and 1, the centre region with the working set, lanes 2 and 3, and an
east column for the ``gate_out`` register. Lanes 2 and 3 are mirrored about the vertical axis, so every
lane's readout column faces the centre. ``flow/floorplan.py`` derives every size below from the
synthesized netlist of each level and writes the die, the macro placement and the pin placement; the Tcl
that it writes finds macros and ports by name pattern when the flow runs it.

.. image:: images/tbims_placed.png

Lane
----

The core is sized for a starting utilization of 52%, cells and SRAMs over core. Its height is chosen so
that the strip comes out at 5:1: with the lane core area A, the lane height H solves

   80 + 40 + 2 x 30 + 2 x 60 + (2 x 784.48 + 280) + 4 A / H = 5 (H + 90 + 60)

which holds the west and east columns, the channels between lanes 0 and 1 and between lanes 2 and 3, the
channels beside the centre region, the centre region itself and the north and south channels. The width is then A / H, rounded up to whole sites, and the height to whole
rows. A margin of 7.68 by 7.56 um lies between core and die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area after synthesis
     - 165,100 um2
   * - SRAM area (two ``RM_IHPSG13_2P_512x32_c2_bm_bist``)
     - 301,300 um2
   * - core
     - 895.7 x 1001.7 um (897,200 um2)
   * - die
     - 911.0 x 1016.8 um
   * - SRAM halo
     - 20 um
   * - logic column beside the banks
     - 190 um wide, full height
   * - band between the banks
     - 685.5 x 522 um

Both banks lie against the west side, the outer side of lane 0. The north bank is upright with its pins
facing south, and the south bank is flipped (MX) with its pins facing north, so both pin edges face the
band between them. Event pins, the sequence broadcast, ``ro_start``, ``ro_bank``, ``clear_start``, ``rst_n``
and ``clk`` (in the middle) enter the column from the south. Readout, status, configuration, MBIST and
scan pins leave it to the north. Signal pins are on Metal4 and the supply pins are the TopMetal1 straps.

The grid is Metal1 rails under TopMetal1 straps (2.2 um every 75.6 um), and Metal5 straps (2 um every
12 um) across each bank's upright Metal4 supply pins. Metal5 runs the same way as the rails, so it
carries straps only over the banks. Signals route on Metal2 to Metal5.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 5808.5 x 1183.1 um (4.91:1)
   * - west column, east column
     - 80 um, 40 um
   * - south channel, north channel
     - 60.5 um, 90.7 um
   * - channels between lanes 0 and 1, and between lanes 2 and 3
     - 30 um
   * - channels between lanes 1 and 2 and the centre region
     - 60 um
   * - centre region
     - 1849 um: two columns of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with a 280 um gap
   * - SRAM halo, lane halo
     - 40 um, 4 um

The north row of the working set is upright with its pins facing south and the south row is flipped, so
both face the logic band between the rows. Every wire between the north channel and that band passes
through the gap between the columns, which also holds the summer and the output registers under the
``out_*`` pins. The event pins of each lane lie on the south edge under its column, ``clk`` in the middle
of the south edge, ``gate_out`` on the east edge, and the register port, TAP, scan and ``rst_n`` on the
west edge.

The south channel and the channels beside the centre region were first 45 um and 30 um. Every wire
between the south channel and the centre band must turn north beside the centre region, because the
south row of the working set blocks Metal2 to Metal4, and the lanes' views block every layer up to
TopMetal1. At those widths the first global route of the top overflowed on 1,358 gcell edges (2,306 in
all), most of it vertical, beside the columns of lanes 0 and 1. At 60 um it overflows on 1,136 edges
(1,536 in all), still in the channels on either side of lane 1. The nets that crowd them are the register
port buses between the front end in the west column and the register block, and the sequence broadcast
to lanes 0 and 1.

TopMetal2 straps, 4 um wide every 48 um, run along the strip and land on the lanes' TopMetal1 pins. At
4 um they stay under the 5 um width above which parallel TopMetal2 lines must keep 5 um apart. The six
supply taps per rail are not placed yet.

Scan
----

Every flip-flop but the TAP's becomes its scan twin after the floorplan (``flow/scan_swap.tcl``), with
``SCE`` on ``scan_en``. Until the chains are stitched, ``SCD`` takes the net of ``D``. In the lane,
``flow/scan_stitch.tcl`` then stitches the flops after global placement into four segments of equal
length, branch by branch of the clock and in a serpentine by place within a branch. A lockup latch
follows each change of branch and closes each segment at its ``scan_out`` pin. The top's chains are not
stitched yet.

``flow/check_floorplan.py`` holds each placed DEF to these figures: utilization, halos, macro
orientation, pin edges and layers, supply pin layer, routing layers, scan flops and, in the lane, the
four chains.

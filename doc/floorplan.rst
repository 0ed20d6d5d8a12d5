Floorplan
=========

The block is a strip of about 5:1. From west to east it holds a west column for the TAP, the register port
front end and the scan heads, lanes 0 and 1, the centre region with the working set, lanes 2 and 3, and an
east column for the ``gate_out`` register. Lanes 2 and 3 are mirrored about the vertical axis, so every
lane's readout column faces the centre. ``flow/floorplan.py`` derives every size below from the
synthesized netlist of each level and writes the die, the macro placement and the pin placement; the Tcl
that it writes finds macros and ports by name pattern when the flow runs it.

.. image:: images/tbims_routed.png

Lane
----

The core is sized for a starting utilization of 52%, cells and SRAMs over core. Its height is chosen so
that the strip comes out at 5:1: with the lane core area A, the lane height H solves

   80 + 40 + 2 x 30 + 2 x 60 + (2 x 784.48 + 280) + 4 A / H = 5 (H + 100 + 80)

which holds the west and east columns, the channels between lanes 0 and 1 and between lanes 2 and 3, the
channels beside the centre region, the centre region itself and the north and south channels. The width
is then A / H, rounded up to whole sites, and the height to whole rows. A margin of 7.68 by 7.56 um lies between core and die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area after synthesis
     - 165,100 um2
   * - SRAM area (two ``RM_IHPSG13_2P_512x32_c2_bm_bist``)
     - 301,300 um2
   * - core
     - 913.0 x 982.8 um (897,300 um2)
   * - die
     - 928.3 x 997.9 um
   * - SRAM halo
     - 20 um
   * - logic column beside the banks
     - 207 um wide, full height
   * - band between the banks
     - 685.5 x 503 um

Both banks lie against the west side, the outer side of lane 0. The north bank is upright with its pins
facing south, and the south bank is flipped (MX) with its pins facing north, so both pin edges face the
band between them. Event pins, the sequence broadcast, ``ro_start``, ``ro_bank``, ``clear_start``, ``rst_n``
and ``clk`` (in the middle) enter the column from the south. Readout, status, configuration, MBIST and
scan pins leave it to the north. Signal pins are on Metal4 and the supply pins are the TopMetal1 straps.

The grid is Metal1 rails under TopMetal1 straps (2.2 um every 75.6 um), and Metal5 straps (2 um every
12 um) across each bank's upright Metal4 supply pins. Metal5 runs the same way as the rails, so it
carries straps only over the banks. Signals route on Metal2 to Metal5.

The lane is placed at a target density of 0.60, with a site of padding either side of each cell. At 0.62
without padding the corner where the band meets the logic column came one track over the global router's
capacity.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 5877.6 x 1198.3 um (4.91:1)
   * - west column, east column
     - 80 um, 40 um
   * - south channel, north channel
     - 83.2 um, 102.1 um
   * - channels between lanes 0 and 1, and between lanes 2 and 3
     - 30 um
   * - channels between lanes 1 and 2 and the centre region
     - 60 um
   * - centre region
     - 1849 um: two columns of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with a 280 um gap
   * - SRAM halo, lane halo
     - 40 um on the pin edge, the ends and the far corners of an SRAM, 4 um elsewhere on its far edge and
       around a lane

The north row of the working set is upright with its pins facing south and the south row is flipped, so
both face the logic band between the rows. Every wire between the north channel and that band passes
through the gap between the columns, which also holds the summer and the output registers under the
``out_*`` pins. The event pins of each lane lie on the south edge under its column, ``clk`` in the middle
of the south edge, ``gate_out`` on the east edge, and the register port, TAP, scan and ``rst_n`` on the
west edge.

The lanes' views block every layer up to TopMetal1, and the south row of the working set blocks Metal2 to
Metal4. A wire can therefore pass between the north and south channels only in the narrow channels
between the lanes, beside the centre region or in the gap. The floorplan keeps the top's logic where its
wires need no such crossing.

Channels
~~~~~~~~

The channels are sized from the buses that run along them. Along each half of the strip the south
channel carries the sequence broadcast (67 bits), the register-port crossing between the west column and
the register block (72 bits) and the TAP's MBIST handshake and status (16 bits), beside the event pin
registers of each lane. The north channel carries the readout and status of two lanes (about 100 bits),
``K`` and the lane enables (31 bits), the MBIST command (18 bits) and, once the top is stitched, eight scan
chains into the two lanes and back (16 wires). With the global router's layer adjustments a micron of
channel height offers about 3.2 horizontal tracks, on Metal3 and Metal5 together, so the south channel
needs about 80 um and the north channel about 100 um to keep their use between 50% and 60%. At 60 um the
south channel overflowed under lanes 0 and 1, and at 90 um the north channel came a track over at the
east end of lane 1 once the scan chains were stitched. The narrow channels carry only the few wires that
cross the strip (clock, reset, scan enable), and placement blockages keep cells out of them and out of
the channels beside the centre region.

The map below shows, for each 7.2 um gcell of the top's global route, the share of the router's tracks,
after its layer adjustments, that the route guides cross, from white through yellow to red at full use.
It is drawn from the route guides by ``flow/congestion_map.py`` and is an estimate: the router itself
reports no edge over its capacity. The channels under and over the lanes, the gap and the register block
at its foot are the busiest places.

.. image:: images/tbims_congestion.png

The far edge of an SRAM, which has no pins, keeps only the common macro halo, so that the south channel
under the working set can hold logic. Its two corners keep the full halo, because the wires that pass
the row turn round them into the gap, and cells placed there overflowed the router by a track.

Placement guides
~~~~~~~~~~~~~~~~

``flow/floorplan.py`` writes placement guides into the macro placement script. Each guide is a region
with a group of cells found by query: by name for the units, and by connection for the registers of each
lane, which are those that drive only that lane's pins or take its outputs. Each unit's guide also takes
in the logic that feeds nothing but the unit. The guides steer global placement alone and are released
before repair (``flow/release_guides.tcl``), because the legalizer keeps every other cell out of a
region, and port, repair and clock buffers join no group.

.. list-table::
   :header-rows: 1

   * - Guide
     - Cells
     - Place
   * - ``south_0`` to ``south_3``
     - event pin registers, sequence broadcast, ``ro_start``, ``ro_bank`` and ``clear_start`` registers
       of each lane
     - south channel under the lane
   * - ``north_0`` to ``north_3``
     - readout, status, configuration (``K``, enable) and MBIST command registers of each lane
     - north channel over the lane
   * - ``west``
     - register-port front end, TAP and their reset synchronizers
     - west column
   * - ``centre_south``
     - sequence generator
     - south channel under the centre region, and the gap up to the middle of the band
   * - ``east``
     - the ``gate_out`` register of the sequence generator
     - east column, beside its pin
   * - ``gap``
     - register block
     - the gap between the working-set columns, up to the middle of the band

The sequence generator stands under the centre region, from where the broadcast runs along the south
channel to every lane without turning into the narrow channels. The register block stands in the gap
above it, and its crossing to the west column leaves down the gap and along the south channel. Its read
multiplexer gathers some 450 bits: packed into the channel beside the generator it made a wall of
horizontal overflow across the channel, and with frame control there as well the cluster came two tracks
over at the mouth of the gap. Frame control and the datapath are placed freely in the centre band.

The ``gate_out`` register has a guide of its own in the east column, so that the pulse leaves the block
a clock-to-output after the edge and the 2.8 mm from the sequence generator lie on its input side. A
cell joins only the first guide that names it, and this one is written before the generator's.

Supply
~~~~~~

TopMetal2 straps, 4 um wide every 48 um, run along the strip and land on the lanes' TopMetal1 pins and on
the top's own TopMetal1 straps, which cross the strip every 75.6 um outside the lanes. At 4 um they stay
under the 5 um width above which parallel TopMetal2 lines must keep 5 um apart. Supply enters at six taps
per rail (``flow/supply_taps.tcl``): a 16 um pad on the rail's strap nearest the middle of the strip
(VDD at y = 619.56 um, VSS at y = 595.56 um), in the middle of each sixth of the length (x = 489.8,
1469.4, 2449.0, 3428.6, 4408.2 and 5387.8 um). The pads are the block's only supply pins, and the
sign-off configuration feeds the drop analysis at the same points. A pad runs beside its neighbours for
16 um only, so the spacing rule of wide lines does not bind it, and the pads of the two rails stand 8 um
apart.

The static drop limit of 1.6% at the workload's power is shared as 0.6% inside a lane and 1.0% in the
top. The lane's own run feeds it at its TopMetal1 pins. The top's run draws each lane's power, from the
lane's own run, at the lane's supply pins and feeds the top at the taps. ``flow/check_supply.py`` adds
the top's drop at the lane pins to the lane's own drop.

.. list-table:: Static drop at the workload's power (run 004)
   :header-rows: 1

   * - Rail
     - Lane, own run
     - Top, worst cell
     - Top, at the lane pins
     - Lane pins, top and lane added
   * - VDD
     - 0.050%
     - 0.519%
     - 0.275%
     - 0.325%
   * - VSS
     - 0.061%
     - 0.374%
     - 0.254%
     - 0.315%

The worst cells of the top stand in the south channel between the taps, where the current of the
channel's registers and clock buffers reaches the nearest tap through the TopMetal1 straps.

Clock trees
~~~~~~~~~~~

Each lane's tree is built and routed at lane level, and the lane's timing views, written from the routed
lane one corner a session, carry its insertion delay. The top's tree starts at ``clk`` in the middle of
the south edge and is balanced against that delay, so a lane's pin latency plus its own latency equals
the latency of the top's registers. Only the trunk of the top's tree keeps the double-spaced rule of the
tree builder, since the rule on the gated branches filled the corner where the readout buses turn into
the gap. The trees of ``reg_clk`` and ``tck`` serve only the west column. In scan shift and capture
``reg_clk`` comes from the same tester edge as ``clk``, so the root of the ``reg_clk`` tree holds a chain
of buffers that brings its latency to within 0.2 ns of the core clock's (``flow/test_clocks.tcl``), and
hold is then repaired in capture mode at both corners.

.. list-table:: Insertion delay of ``clk`` across the hierarchy, flat timing of run 004 (ns)
   :header-rows: 1

   * - Registers
     - Slow, mean
     - Slow, skew
     - Fast, mean
     - Fast, skew
   * - Top (2,596 clock pins)
     - 3.279
     - 0.654
     - 1.379
     - 0.246
   * - Each lane (1,279 clock pins)
     - 3.319 to 3.350
     - 0.095
     - 1.421 to 1.436
     - 0.035
   * - Working-set SRAMs
     - 2.686
     - 0.236
     - 1.125
     - 0.085
   * - Lane banks
     - 2.795 to 2.825
     - 0.141
     - 1.192 to 1.207
     - 0.055

Each lane's registers see the clock 0.04 to 0.07 ns after the top's on average, in every mode and corner.
The SRAMs are clocked 0.5 to 0.6 ns ahead of the registers at the slow corner, which the SRAMs' read
paths take as useful skew. The clock pins' slew stays under 0.12 ns.

Routed hold repair
~~~~~~~~~~~~~~~~~~

After detailed routing, ``flow/eco_hold.tcl`` times each level once more with extracted parasitics, one
mode at one corner a session, in the flow's constraints (which leave ``scan_en`` free) and in the shift
and capture modes, and repairs hold wherever it lies under 0.05 ns. Placement estimates read some long
wires far slower than extraction does, and a session with both corners loaded takes the port budgets from
another reference register than sign-off, which takes each corner on its own; both can leave hold that
met before routing short after it. Every placed cell is locked, so that only the new buffers are placed,
and only the nets whose pins changed are routed again. In run 004 the top's fast corner came out of
routing at -0.039 ns on ``out_data`` and went to +0.097 ns with 373 nets routed again; the lane needed
no repair.

Partition edges
~~~~~~~~~~~~~~~

The lane's views carry no antenna values, so a net that crosses the lane's edge can break the antenna
rule in the merged layout while the checker at either level passes. Before global routing a diode
(``sg13g2_antennanp``) is placed beside every input port of each level and beside every cell input that a
lane drives, and a buffer is put on any port that still meets logic after scan stitching. After global
routing, diodes are added wherever a net comes within a tenth of the antenna limit, since the router's
check reads a little under the sign-off one.

Scan
----

Every flip-flop but the TAP's becomes its scan twin after the floorplan (``flow/scan_swap.tcl``), with
``SCE`` on ``scan_en``. Until the chains are stitched, ``SCD`` takes the net of ``D``. In the lane,
``flow/scan_stitch.tcl`` then stitches the flops after global placement into four segments of equal
length, branch by branch of the clock and in a serpentine by place within a branch. A lockup latch
follows each change of branch and closes each segment at its ``scan_out`` pin. At the top the same script
runs after global placement and stitches sixteen chains through the top's flops and the lanes' segments.

``flow/check_floorplan.py`` holds each placed DEF to these figures: utilization, halos, macro
orientation, pin edges and layers, supply pin layer, routing layers, scan flops and, in the lane, the
four chains.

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

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a logic fix can be made in the metal and via layers
alone once the base layers are made. Every cluster holds the same cells.

.. list-table:: Content of a spare cluster
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_dfrbp_1`` (flip-flop with reset)
     - 2
   * - ``sg13g2_nand2_1``
     - 2
   * - ``sg13g2_nor2_1``
     - 2
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_a21o_1`` (AND-OR)
     - 1
   * - ``sg13g2_buf_1``
     - 1
   * - ``sg13g2_tielo``
     - 2
   * - ``sg13g2_tiehi``
     - 1

Every input is tied: the flops' resets to the high tie, the other inputs to the two low ties, eight on
each, and what remains to the high tie, so that no tie drives more than the kit's fanout limit of eight.
Outputs are left open. The instances are named ``spare_N_ROLE`` (``flop0``, ``nand1``, ``low0``), and each
tie drives a net ``spare_N_ROLE_net``.

``flow/spares.tcl`` adds the clusters once the grid is built, before placement. It samples the free
rows every 10 um outside the placement blockages, which keep cells out of the narrow channels, and
``flow/spare_sites.py`` chooses the sites. A sweep from west to east gives the westmost uncovered point
the site within 135 um of it that covers the most uncovered points, and a site whose points all lie within
reach of others is dropped. Where that gives fewer clusters than 2% of the level's synthesized cells ask
for, the reach is shortened until it does. Each cluster is laid in two stretches on the rows nearest its
site, the flops in one and the gates and ties in the other, a site apart, and fixed there, so that
placement, repair, the clock tree and the decap and fill cells leave them in place. The gates and ties
are also marked don't-touch for repair. The flops are not, because the clock tree builder stops at a
don't-touch flop, and their clock pins on a tie keep them out of every tree. The scan swap runs before
the clusters exist and the stitching takes scan flops only, so no spare is on a chain.

.. list-table:: Spare clusters of the release layouts (run 011)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of the other standard cells
     - Mean distance to the nearest other cluster
     - Farthest standard cell from a cluster's centre
   * - ``tbims_lane``
     - 20
     - 280
     - 1.98% of 14,110
     - 115 um
     - 139.1 um
   * - ``tbims``
     - 107
     - 1,498
     - 9.20% of 16,278
     - 139 um
     - 139.7 um

The clusters stand on no regular grid, since the sites follow the free rows. Their pitch, taken as the
mean distance from a cluster to the nearest other one, is 115 um in the lane and 139 um at the top.
The 135 um reach leaves room for the bins of the site search and the spread of a cluster's two stretches
under the 150 um that every standard cell must lie within. The lane's 20 clusters cover its band and
column at 2% of its cells. The top's standard cells lie in long, narrow strips: the north and south
channels, 6 mm long and 45 to 120 um tall, the west and east columns, and the band of the centre region.
A disk of 135 um covers only about 240 um of such a channel, so the reach takes 107 clusters, 9.2% of the
top's other cells, where 2% would give about 25. The reach was kept and the share let rise, because a
fix must find its spares near the logic that it changes. ``make check-spares`` holds both final layouts to these rules
(content, tied inputs, open outputs, and every standard cell within 150 um of a cluster's centre).

Supply
~~~~~~

TopMetal2 straps, 4 um wide every 48 um, run along the strip and land on the lanes' TopMetal1 pins and on
the top's own TopMetal1 straps, which cross the strip outside the lanes in pairs, VSS 7.56 um west of VDD,
every 75.6 um. The pairs are phased to the middle of the two 30 um channels between lanes
(``flow/pdn_top.tcl`` reads the phase from the lanes' placement), so a pair of each rail runs the strip's
full height in both channels, between the centre region and lane 2, and in both end columns. The mesh of
the south and north channels, which lie under and over the lanes, is thus fed from both sides of every
lane, and the current of their cells leaves through the nearest channel rather than along the strip to the
centre region. At 4 um the TopMetal2 straps stay
under the 5 um width above which parallel TopMetal2 lines must keep 5 um apart. The straps of the two
rails alternate every 24 um, and their offset is taken from the lanes' position, so that they run in the
bands that each lane leaves free of TopMetal2 fill (a strap centred 0.84 um above the lane's lower edge
and every 24 um above it, ``TM2_STRAP_*`` in ``flow/settings.mk``). Supply enters at six taps per rail
(``flow/supply_taps.tcl``): a 16 um length of the rail's strap nearest the middle of the strip (VDD at
y = 619.56 um, VSS at y = 595.56 um), in the middle of each sixth of the length (x = 490.44, 1471.32,
2452.2, 3433.08, 4413.96 and 5394.84 um). The taps are the block's only supply pins, and the sign-off
configuration feeds the drop analysis at the same points. A tap is no wider than its strap, since the
lanes' TopMetal2 fill comes to 3 um from the straps.

The static drop limit of 1.6% at the workload's power is shared as 0.6% inside a lane and 1.0% in the
top. The lane's own run feeds it at its TopMetal1 pins. The top's run draws each lane's power, from the
lane's own run, at the lane's supply pins and feeds the top at the taps. ``flow/check_supply.py`` adds
the top's drop at the lane pins to the lane's own drop.

.. list-table:: Static drop at the workload's power (run 005)
   :header-rows: 1

   * - Rail
     - Lane, own run
     - Top, worst cell
     - Top, at the lane pins
     - Lane pins, top and lane added
   * - VDD
     - 0.055%
     - 0.480%
     - 0.287%
     - 0.342%
   * - VSS
     - 0.060%
     - 0.383%
     - 0.263%
     - 0.323%

The worst cells of the top stand in the south channel between the taps, where the current of the
channel's registers and clock buffers reaches the nearest tap through the TopMetal1 straps.

Density fill
~~~~~~~~~~~~

The kit's density rules apply to each level's GDS on its own: Activ at least 35% of the die, Metal1 to
Metal5 at least 35% and at most 60%, TopMetal1 and TopMetal2 at least 25%, and Activ and each metal
between 25% and 65% or 75% in any window of 800 um. A routed level reaches none of the minimums, so fill
is added in two steps.

After the routed hold repair the empty stretches of the rows take decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) ahead of the filler cells (``flow/decap_fill.tcl``). A decap holds about a third more
Activ than a filler cell of the same width, and rows cover most of each level, so this lifts Activ by
some 3 points where the rows alone could not take fill. Each stretch keeps one site of plain fill at
both ends, since a decap's Metal1 beside a logic cell can break rule M1.b. Placement blockages and guide
regions end a stretch too.

Once the GDS is streamed, ``flow/fill.py`` draws fill as plain boxes on the kit's filler datatype in the
level's own top cell. The shapes and spacings are the kit's fill rules, read from the kit at run time:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Keeps off
   * - Activ
     - 3.4 um squares, 1.6 um apart
     - every cell by 1 um, Activ by 0.42 um, GatPoly and Cont by 1.1 um, NWell edges by 1 um
   * - Metal1 to Metal5
     - 5 x 2 um along the layer's direction, then 2 um squares, 1 x 3 um strips and 1 um squares,
       0.6 um apart
     - every shape of the layer by 0.5 um, the clock nets' wires on the layer and the layers beside it by
       2 um; the SRAMs on Metal1 to Metal4, which they block
   * - TopMetal1, TopMetal2
     - 10 um squares, 3 um apart
     - every shape of the layer by 3.05 um; in the lane, the bands of the top's TopMetal2 straps

The metal fill keeps 0.5 um from every wire, against the kit's least 0.42 um, and 2 um from the clock
trees' wires, above and below them too, so that the trees' latency, from which every port budget counts,
moves little with the fill. Each pattern is also tried on grids shifted by fractions of its pitch, which
packs the gaps between the wires of a routed layer. The top fills only its own area: nothing over the lanes, which carry their own fill, and no
device layer over any cell. Both levels reach every density with margin (run 005):

.. list-table:: Density with fill (run 005, the kit's density deck in the sign-off runs)
   :header-rows: 1

   * - Layer
     - Lane
     - Top
   * - Activ
     - 39.2%
     - 38.9%
   * - Metal1
     - 40.0%
     - 41.4%
   * - Metal2
     - 36.0%
     - 43.0%
   * - Metal3
     - 38.5%
     - 42.1%
   * - Metal4
     - 40.1%
     - 43.5%
   * - Metal5
     - 51.5%
     - 50.0%
   * - TopMetal1
     - 35.6%
     - 35.1%
   * - TopMetal2
     - 31.0%
     - 47.4%

Sign-off extracts its parasitics from the database, which has no fill. ``flow/fill_timing.tcl`` therefore
times each level once more with the metal fill of its GDS added as one grounded net, an upper bound on
the floating fill, and the own check ``check-fill-timing`` fails unless every mode keeps positive setup
and hold slack with it. The top's last drive and setup repair sees the same fill (section Routed repair
with the fill). The run record gives the figures.

Clock trees
~~~~~~~~~~~

The core clock ``clk`` is carried at both levels by a planned trunk of strong buffers at fixed places,
and the tree builder makes only the leaves below the trunk's taps. The trunk is laid out once the grid
is built, ahead of the spare cells and of placement (``flow/clock_trunk.tcl``), at places that
``flow/clock_plan.tcl`` derives from the floorplan by query: the clock pin, the lanes' clock pins, the
lanes' and SRAMs' outlines and the core. Each node is an ``sg13g2_buf_16``, or an ``sg13g2_buf_8``
for a tap, fixed on the rows and held from repair, and each node's output net carries the node's name
with ``_net`` added, since a netlist cannot hold a wire and a cell of one name.
After global placement every sink of the pin's net moves to the tap of its region, and every clock
gate moves to the net that feeds its tap, beside the tap's own buffer, or to the level's feed for gates
where the plan has one (``flow/clock_taps.tcl``). The tree builder then extends only the taps' nets, the
gates' outputs and the pins' nets of ``reg_clk`` and ``tck`` (``flow/clock_leaves.tcl``), with clusters of
eight sinks and buffers up to 500 um apart. At the top the leaves aim at 0.15 ns of slew at the slow
corner, about 0.10 ns at the typical one, against the tree builder's own 0.084 ns, which took a seventh of
the top's clock-tree power (run 010). No trunk net drives more than the fanout limit of eight,
and a tap's net that the tree builder leaves with more gets a level of ``sg13g2_buf_8``, each on a run of
its loads along the strip.

Top
^^^

.. list-table:: Trunk of the top, west half (the east half is its mirror image about the clock pin)
   :header-rows: 1

   * - Node
     - Place
     - Feeds
   * - ``clk_trunk_root``
     - first row above the clock pin, in the middle of the south edge
     - both runs and the two feeds of the centre region
   * - ``clk_trunk_centre``, ``clk_trunk_gates``
     - beside the root
     - the centre tap and the SRAM tap, and the centre region's eight clock gates
   * - ``clk_trunk_west_run``
     - south channel, halfway to the branch point
     - the branch point
   * - ``clk_trunk_west``
     - south channel, halfway between the clock pins of lanes 0 and 1
     - both lanes' drivers, the south taps of lanes 0 and 1, the run up the channel
   * - ``clk_lane_0``, ``clk_lane_1``
     - under each lane's clock pin
     - the lane's clock pin alone
   * - ``clk_trunk_west_up``, ``clk_trunk_north_west``
     - foot and head of the channel between lanes 0 and 1
     - the north taps of lanes 0 and 1 and the west column's tap
   * - ``clk_tap_south_N``, ``clk_tap_north_N``
     - middle of the south and north channel under and over lane N
     - the registers of the channel under or over the lane (about 95 each)
   * - ``clk_tap_west``, ``clk_tap_east``
     - west column at the north channel, east column at the south channel
     - the scan return flops and the ``gate_out`` register
   * - ``clk_tap_centre``, ``clk_tap_sram``
     - in the gap between the working-set columns, at the middle of the band
     - the centre region's 1,027 free-running registers, and the working set's clock pins

The two runs from the pin to the branch points are equal within 40 um, and each branch point lies
halfway between the pins of its pair of lanes, so the four lanes' clock pins are reached through the same
four buffers and within 2,060 um of wire each. A lane's pin stays where it was, at the foot of its logic
column: the trunk runs along the south channel and passes each pin there, while a pin on the column's
side facing the centre would have put a 500 um climb up the narrow channel into every lane's path and
the lane's own run would have grown by as much.

The trunk's nets keep a non-default rule of twice the width and twice the spacing on Metal2 to Metal5
(``CLOCK_TRUNK``). The router takes Metal5 for the runs along the channels and Metal4 for the climbs
between them, which the rule makes about 0.26 ohm/um. The doubled spacing stands in for a shield beside
the readout buses in the north channel and the broadcast in the south channel. The repeaters stand at
most about 800 um apart, so each run's wire adds some 0.04 ns at the slow corner against the 0.19 ns of
its buffer, and the global route's estimate, which reads the wide wires at the default width, errs
little on the trunk.

.. list-table:: Latency budget of the core clock at the slow corner, late arrival with the derate (ns); the
   release figures are those of run 011, from the clock report of each level and the flat timing
   :header-rows: 1

   * - Segment
     - Budget
     - Release
   * - pin to the root's output
     - 0.20
     - 0.20
   * - two runs to a branch point's output
     - 0.45
     - 0.43 to 0.45 (0.63 to 0.64 from the pin)
   * - branch point to a lane's clock pin
     - 0.25
     - 0.21 to 0.25 (0.85 to 0.89 from the pin); the eastern lanes' drivers were stepped down to
       ``sg13g2_buf_4`` by the balance
   * - lane's clock pin to its registers, the lane's own tree
     - 1.20
     - 1.08 on average in flat timing
   * - the top's registers, through a tap or a gate
     - 3.00
     - 1.97 on average in flat timing, 0.16 ns apart at most
   * - trunk to a tap's input, delay cells included
     - the rest
     - 0.91 (SRAM tap) to 1.86 (east column)
   * - tap's input to its registers
     - 0.65
     - 0.24 to 0.64

Lane
^^^^

The lane's trunk is one run from the pin at the foot of the logic column up the column to the corner
where the band between the banks meets it, which is near the middle of the lane's registers, and a tap
there (``clk_tap_core``). The corrector's clock gate, which serves 783 of the lane's registers, and
the collar's port B read gate (64 flops beside the banks' port B outputs, release 1.5) take the clock from
the root's net beside that tap, so their registers are not a gate's delay and a second tree behind the
others. The banks have a tap of their own (``clk_tap_sram``). The read gate's group captures only SRAM
reads, so it may come out late but not early: early, it would shorten the port B read path, which binds
the lane at 7.143 ns. In run 020 a delay cell took it from 0.953 to 1.063 ns at the tree, 0.029 ns
before the target, and it came out 1.111 ns routed against 1.092 ns for the core tap's registers. The lane's registers see the
clock 1.08 to 1.15 ns after its pin at the slow corner (run 011), against 1.47 to 1.55 ns with the tree
builder's own tree, which had climbed the column through a chain of ten inverters.

Balance and useful skew
^^^^^^^^^^^^^^^^^^^^^^^

After the tree, ``flow/clock_delays.tcl`` times each group of registers below a tap or a clock gate from a
global route of the whole level, since the placement estimate reads the trunk's wide upper-layer runs
several times slower than they are. At the top the latest group sets the target, which is the lanes'
registers: a lane's pin arrival plus the mean latency behind its pin, measured on the routed lane. Each
group more than 0.03 ns early gets delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``, or an
``sg13g2_buf_2``) ahead of its tap or gate, from a ladder of about 0.66, 0.38, 0.28 and 0.15 ns at the
slow corner, whose values are measured again in place after each step. A cell that would leave the
group late by more than 0.03 ns is not taken, a group that comes out late has its last cell shortened or
taken out, and a tap's or a lane's driver can step one drive size for the finest steps.

The working-set SRAMs at the top and the banks in the lane are clocked ahead of the registers
(``SRAM_CLOCK_LEAD`` in each level's ``config.mk``), which their read paths take as useful skew: the
clock-to-data time of the SRAMs is some 6.6 ns. The lead is 0.70 ns at the top and 0.55 ns in the lane,
derived for the 140 MHz speed grade in section Speed grade at 140 MHz below. Releases 1.1 and 1.2 used
0.4 ns at both levels.

After detailed routing ``flow/clock_balance.tcl`` measures the balance as built with the extraction of
each corner, and then trims it at the slow corner. The top's taps come first: a tap whose registers are more
than 0.06 ns (``TAP_BALANCE_TOLERANCE``) ahead of the top's mean gets up to two delay cells ahead of it,
each the one (``sg13g2_buf_2`` to ``sg13g2_dlygate4sd3_1``) whose delay comes nearest its lag, and a tap
more than 0.06 ns behind is made one size stronger while that brings it nearer. Release 1.4's layout,
one row taller in each lane, came out of routing with tap ``north_1`` 0.18 ns and ``north_0`` 0.09 ns
ahead of the mean, for a skew of 0.405 ns over the top's registers and latches, while the global route at
the tree had put them within 0.06 ns; the tap trim was added for it. Then a lane more than 0.03 ns ahead of the top's registers
gets an ``sg13g2_buf_2`` at its clock pin, kept only if it brings the lane nearer, and a lane more than
0.03 ns behind them loses the delay cell ahead of its driver where that brings it nearer. A lane still
outside 0.03 ns then has its driver (``sg13g2_buf_4`` to ``sg13g2_buf_16``) and the delay cell ahead of it
(``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_8``) moved one size at a time toward the target, each step kept
only if it brings the lane nearest. Only the nets that change are routed again, and a resized cell is
placed again beside its old place. The run record of each layout gives what the trim changed.

The resizing steps were added for the 140 MHz layout. There the global route's estimate put the east
lanes (2 and 3) some 0.03 to 0.04 ns earlier than routing did, against the west lanes, and the delay cell
of about 0.15 ns that the tree gave lanes 2 and 3 was too coarse to take out: the lanes' pins came out
0.133 ns apart in run 013's build a, over the 0.10 ns target, with every lane still within 0.10 ns of the
top's registers.

.. list-table:: Late insertion delay of ``clk`` across the hierarchy, with the 5% derate, flat timing of run 014, func (ns)
   :header-rows: 1

   * - Clock pins
     - Slow, mean
     - Slow, skew
     - Fast, mean
     - Fast, skew
   * - Top's registers (2,605)
     - 1.919
     - 0.258
     - 0.818
     - 0.141
   * - Each lane's registers and latches (1,279)
     - 1.854 to 1.941
     - 0.097 to 0.143
     - 0.829 to 0.855
     - 0.067 to 0.080
   * - Lanes' clock pins
     - 0.846 to 0.933
     - 
     - 0.379 to 0.405
     - 
   * - Working-set SRAMs
     - 1.243
     - 0.015
     - 0.536
     - 0.007
   * - Lane banks
     - 1.340 to 1.428
     - 0.001
     - 0.612 to 0.638
     - 0.001

Each lane's registers see the clock from 0.065 ns before to 0.022 ns after the top's at the slow corner
on average, and from 0.011 to 0.037 ns after at the fast one; the modes and the two clocks give the same
arrivals. The own check ``clock-balance`` holds every lane within 0.10 ns in every mode and corner, the
lanes' pins within 0.10 ns of each other, and the insertion and skew targets of the plan. Release 1.2's
figures are in run 011's record.

The trees of ``reg_clk`` and ``tck`` serve only the west column. In scan shift and capture ``reg_clk``
comes from the same tester edge as ``clk``, so the root of the ``reg_clk`` tree holds a chain of buffers
that brings its latency to within 0.2 ns of the core clock's (``flow/test_clocks.tcl``), and hold is then
repaired in capture mode at both corners.

Each tap is a branch of the clock for the scan chains: a chain that passes from one tap's registers to
another's has a lockup latch there, clocked by the launching tap, as at a clock gate. The latch that
takes a chain into a lane stands beside the chain's last flop of the top, so that its clock stays on that
flop's tap and the long wire to the lane's scan input is on the latch's output.

Routed hold repair
~~~~~~~~~~~~~~~~~~

After detailed routing, ``flow/eco_hold.tcl`` times each level once more with extracted parasitics, one
mode at one corner a session, in the flow's constraints (which leave ``scan_en`` free) and in the shift
and capture modes. Hold binds at the fast corner, where it is repaired wherever it lies under 0.05 ns;
at the slow corner only a negative slack is repaired. Placement estimates read some long
wires far slower than extraction does, and a session with both corners loaded takes the port budgets from
another reference register than sign-off, which takes each corner on its own; both can leave hold that
met before routing short after it. Every placed cell is locked, so that only the new buffers are placed,
and only the nets whose pins changed are routed again.

The repair reads the parasitics as sign-off does (``flow/corner_parasitics.tcl``): one extraction with
the technology LEF's via resistances, whose SPEF header scales the capacitance to the corner (0.88 at
the fast corner, 1.12 at the slow one), read before the constraints so that the port budgets count from
the same mean clock arrival, and again after them. The database itself holds the platform's estimate
values for the vias, a tenth of the LEF's, which extraction would otherwise take. The final timing
summary and the routed views are written the same way. On run 004's top this moved the repair's view of
hold in shift mode at the fast corner from +0.097 ns to +0.048 ns, against +0.040 ns at sign-off; the rest
of the difference is the flow's extraction, which reads about 1% more capacitance than sign-off's.

Routed repair with the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top, drive and setup are repaired once more after the clock trim and ahead of the hold repair,
with the density fill in the extraction (``flow/eco_setup_fill.tcl``). No other repair sees the fill, and
its grounded metal adds up to twice the capacitance of a wire that runs through an empty channel, so a
minimum-size driver on a wire of 0.7 to 0.9 mm loses up to 0.5 ns to it. The summer's first adder stage
has 41 such wires: its adders stand by their 80 inputs at the lanes' readout registers, and its sum
registers by the second stage in the gap, so each sum bit crosses 0.7 to 0.9 mm of the north channel.
The read flops at the working set's outputs drive the transform in the gap over about 1 mm the same way.

The fill comes from a first pass of the routed database through the fill cells, the finish and
``flow/fill.py``, and joins the database as one grounded special net, as ``flow/fill_timing.tcl`` models
it. With the slow corner's parasitics and the flow's constraints at 7.143 ns, every net whose driver's
slew with the fill passes 1.0 ns, a seventh of the period, gets an ``sg13g2_buf_4`` beside the driver,
which takes the net's wire and loads. Clock nets and the nets of the macros and lanes are left alone.
Setup is then repaired, by sizing and buffering, wherever it lies under 0.2 ns with the fill. The clock
tree's cells are locked, and the fill net is removed before the nets of new, changed or moved cells are
routed again. The final fill differs from the first pass only around those nets and the ones that the
hold repair and the move of the observation taps change.

Partition edges
~~~~~~~~~~~~~~~

The lane's views carry no antenna values, so a net that crosses the lane's edge can break the antenna
rule in the merged layout while the checker at either level passes. Before global routing a diode
(``sg13g2_antennanp``) is placed beside every input port of each level and beside every cell input that a
lane drives, and a buffer is put on any port that still meets logic after scan stitching. After global
routing, diodes are added wherever a net comes within a tenth of the antenna limit, since the router's
check reads a little under the sign-off one.

Speed grade at 140 MHz
----------------------

The layout of each level is built for a core clock of 7.143 ns (140 MHz) and signed off unchanged at that
clock and at the specification's 8.695 ns (the constraints page, section Speed grade). The function and
the cycle timing at every port are those of 115 MHz. The grade is reached with the RTL of release 1.2:
the layout flow times and repairs at 7.143 ns, and the SRAMs are clocked further ahead of the registers
that read them.

SRAM reads
~~~~~~~~~~

Every read of a lane bank or of the working set, the MBIST compare included, goes from the macro's
``DOUT`` pins straight into flops placed at those pins. Sign-off times the macro's clock late and the
flop's early, each by 5%, so with the macro's clock at a latency ``Ls`` and the flop's at ``Lr`` the read
closes at the slow corner when

.. math::

   0.95\,L_r - 1.05\,L_s + t_{CRPR} \ge 1.05\,t_{CQ} + t_{wire} + t_{setup} + 0.26\ \mathrm{ns} - T

where ``t_CQ`` is the macro's clock-to-data time from its Liberty, ``t_CRPR`` the pessimism removed on
the clock path that the two share, 0.26 ns the setup uncertainty and ``T`` the period. The left side is
the effective lead. It falls short of the planned lead ``Lr - Ls`` (``SRAM_CLOCK_LEAD``) by 5% of the sum
of the two latencies, some 0.1 ns in the lane and 0.16 ns at the top.

.. list-table:: SRAM read budget at the slow corner (ns)
   :header-rows: 1

   * - Macro
     - ``t_CQ`` over the Liberty table
     - With 5% derate
     - Effective lead needed at 7.143 ns
     - Planned lead
     - Effective lead as built, run 013 build a
   * - Lane bank (two-port 512x32)
     - 6.56 to 6.86
     - 6.88 to 7.21
     - 0.36 to 0.69
     - 0.55
     - 0.45
   * - Working set (single-port 512x64)
     - 6.42 to 6.73
     - 6.74 to 7.06
     - 0.18 to 0.50
     - 0.70
     - 0.54

The needed lead counts the scan flop's setup time at the slow corner, 0.32 ns with the slew of a macro
output, and no wire. The lower end of each range holds for the small loads on the macro outputs, about
7 fF to a flop beside the pin: a lane read in build a took 6.917 ns with the derate and closed with
+0.100 ns. A macro output that drove more than one flop or a long wire would move toward the upper end
and miss. At 8.695 ns every read closes without a lead.

Release 1.2's layout, timed at 7.143 ns, missed the reads by 0.068 ns in the lane and by 0.235 ns at the
top with the lead of 0.4 ns that it was built with, an effective lead of some 0.3 ns. The lead is
therefore raised to 0.55 ns in the lane and 0.70 ns at the top. The lane's registers then see the clock
at 1.05 ns behind its pin and the banks at 0.49 ns, inside the lane's insertion target of 1.2 ns. At the
top the working set sees the clock at 1.20 ns against the registers' 1.90 ns. The paths into the macros'
inputs lose what the lead gives the reads; their worst is the working set's memory enable at +1.27 ns at
7.143 ns. Hold on the reads keeps some 2 ns at the fast corner, where the clock-to-data time is 2.35 ns or
more. The lead is set at the clock tree from a global route, and the read slack is measured on the routed
layout by sign-off.

Worst paths by class
~~~~~~~~~~~~~~~~~~~~

``make lane-paths`` and ``make top-paths`` time the worst path of every endpoint in ``func`` at the slow
corner and group them by class (``flow/worst_paths.tcl``, ``flow/path_classes.py``), with placement
estimates or, with ``PATHS_STAGE=final``, on the routed database. The table gives the worst slack of each
class at 7.143 ns on release 1.2's routed layout, on the layout placed at 7.143 ns with release 1.2's RTL
(run 013, build a) and on the routed layout of release 1.3 (run 013, build d), with the fix taken. The
placed figures have ideal clocks, so they leave out the SRAM lead.

.. list-table:: Worst setup slack by class at 7.143 ns, slow corner, func (ns)
   :header-rows: 1

   * - Class
     - Release 1.2 layout
     - Placed at 7.143 ns
     - Release 1.3, routed
     - Fix
   * - SRAM reads, lane banks
     - -0.068
     - -0.364
     - +0.089
     - clock lead 0.55 ns
   * - SRAM reads, working set
     - -0.235
     - -0.345
     - +0.240
     - clock lead 0.70 ns
   * - MBIST compare, lane collar
     - -0.069
     - -0.358
     - +0.087
     - clock lead, as the bank reads; at the top the compare reads the working set's pin flops a cycle later
   * - Event stage, broadcast to the late flag
     - -0.490
     - +0.389
     - +0.826
     - repair at 7.143 ns
   * - Accumulator read-modify-write and same-bin forwarding
     - +0.740
     - +0.979
     - over +1.5
     - none needed
   * - Corrector table and multiplies
     - -0.611
     - +0.017
     - +0.352
     - lane synthesized for 6.5 ns, setup repair margin 0.5 ns
   * - Summer
     - -0.443
     - +0.307
     - +0.642
     - repair at 7.143 ns
   * - Transform butterflies and permutations
     - -0.491
     - +0.131
     - +0.394
     - repair at 7.143 ns
   * - Framer and output stage
     - over +0.5
     - +0.994
     - +1.424
     - none needed
   * - Sequence generator and frame control
     - -0.152
     - +0.060
     - +0.835
     - repair at 7.143 ns
   * - Register block and status counters
     - -0.297
     - +0.256
     - +0.527
     - repair at 7.143 ns
   * - Lane-to-top interface
     - +0.138
     - -0.580
     - +0.740
     - none needed; the placed figure reads the lanes' scan outputs without the tree

Every class closes at 7.143 ns with the RTL of release 1.2, which stands unchanged. The corrector's first
multiply needed more than repair: the lane is synthesized for 6.5 ns, 9% under the layout's period, and
its setup repair keeps 0.5 ns in hand, because the fill, timed as grounded metal, takes up to 0.24 ns from
the multiplies (the design review document, finding S1). The routed figures are the flow's own timing
with the sign-off parasitics. The SRAM reads bind both levels, and each level's fastest clock is its
period less sign-off's worst slack at 7.143 ns (the README).

.. list-table:: Budget of each class at 7.143 ns, slow corner (ns)
   :header-rows: 1

   * - Class
     - Launch
     - Logic and wire
     - Capture
   * - SRAM read
     - clock-to-data 6.9 to 7.2, less the effective lead of 0.45 (lane) or 0.54 (top)
     - under 0.05
     - 0.26 uncertainty, 0.32 setup
   * - Register to register
     - 0.45 clock-to-output
     - 6.13
     - 0.26 uncertainty, 0.3 setup
   * - Lane input or output (lane side)
     - 4.29 outside (0.6 of the period)
     - 2.29
     - 0.26 uncertainty, 0.3 setup
   * - Event input at the top (3.9 ns outside)
     - 3.9 outside
     - 2.68
     - 0.26 uncertainty, 0.3 setup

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

Metal-only ECO
--------------

A change of the RTL after release can be put into a level's routed layout on its spare cells, with no
cell added, moved or removed and only the touched nets routed again. The change is a patch of the RTL
and the benches against the project's root (``eco/LEVEL.patch``). ``flow/eco.mk`` applies it to a copy of
``rtl/``, ``tb/`` and ``designs/`` in ``build/eco/src/LEVEL``, writes that copy's design JSON with its own
files, and synthesizes the copy as the release is synthesized. Each step reads a copy of the release's
routed database and files in ``build/eco/LEVEL/start``, and writes under ``build/eco/LEVEL``.

``flow/eco_patch.py`` compares the new netlist with the layout's by simulation. Both are evaluated on the
same 16,384 random patterns, with ``scan_en`` and ``test_mode`` held at 0 and each register output, macro
or block output and input port as a leaf that both netlists share by name. Cell functions come from the
kit's slow-corner Liberty. An endpoint is a register's next state, clock and clear, a clock gate's enable
and clock, a macro or block input, or an output port, and it has changed where its signature differs. A
new register is part of the change only if some endpoint of the layout reads it, directly or through
other new registers. The scan outputs, and at the top the lanes' scan inputs, are left out, as the
sign-off configurations leave them out.

Each changed endpoint is then sought as a function of the net that its pin reads now, the new registers
and at most two nets of its cone, four inputs in all, wherever the patterns show such a function. Failing
that, its cone is walked back in the new netlist until a net whose signature a layout net gives, in
either polarity, and only what lies in front of those nets is kept. A net is reused only if its signature
has at least 32 bits of its minority value, since a rare function could match an unrelated net on every
pattern, and only while one of the layout nets that give it has fewer than 8 loads. Where all of them are
at the limit, the walk goes on past it, and the logic is rebuilt from the nets in front of it or taken
from a net of the opposite polarity. What is kept is written as plain assignments and mapped by a synthesis restricted to the
spare cells' types and the ties (``tools/``).

The mapped cells go to the nearest free spares of their types: a new register to a spare flop nearest the
pins that the change drives, and each gate near what it drives. A spare is free while every input is on
one of its cluster's ties and every output is open. A reused net is the nearest, among the layout nets
with its signature, that stays at 8 loads or fewer. A new register's clock goes to the nearest leaf net of
the same clock and gating with fewer than 8 loads, and its reset to the nearest net of the same reset with
fewer than 8 loads. Constants come from the spare ties. Every net that the edit touches must stay within
the kit's fanout limit of 8. The edited layout netlist is then simulated against the new netlist on fresh
patterns, and any difference stops the ECO.

``flow/eco_route.tcl`` applies the edit to the copy of the routed database between ``global_route
-start_incremental`` and ``-end_incremental``, destroys the wires of every touched net and routes them
with the flow's layers and adjustments. It fails if a cell was added, moved or removed. Antennas are
checked and reported, and no diode is inserted. The result is the flow variant ``eco`` of the level, whose
report and GDS the stock flow writes from ``6_1_fill.odb``, and the density fill and final files follow
as for the release. The routed netlist is checked by simulation once more, and ``build/eco/LEVEL/report.md``
lists the changed registers, the spares taken, the nets rerouted, the layers touched and the slack in
``func`` at both corners before and after.

Each ECO is signed off by its own configuration (``signoff/LEVEL_eco.toml``), with the new synthesis as
``files.synth``. Its ``[frozen]`` table holds the cells and their places, the pins and the outline to the
release's final DEF. On every metal and via layer it lets differ only the nets that the edit touched and
those that the router moved to make room for them, which the report names. The flow lists them in
``build/eco/LEVEL/frozen.toml``, which the configuration includes. The first sign-off run of an ECO
writes its figures to the run record (``SIGNOFF_FLAGS=--record``). ``make eco-drill``
runs both levels from the release layouts and fails unless both sign-off runs pass. ``make eco-bad``
holds the two refusals to their messages: the lane's change with only the spare NAND and NOR gates
allowed, which lacks a flop and inverters, and the mapped cone with one NOR gate made a NAND, which the
simulation check must find. ``make eco-bench`` runs the patched benches on the patched RTL in both
simulators.

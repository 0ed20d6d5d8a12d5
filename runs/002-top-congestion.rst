Run 002: congestion of the top's global route, and both levels to GDS
=====================================================================

The top's first global route overflowed on 742 gcell edges by 1,536 tracks (1,136 edges in the router's
last extra iteration), almost all vertical, in the channels either side of lane 1. The lane's overflowed
on 6 edges.

Cause
-----

The lanes' views block every layer up to TopMetal1 and the south row of the working set blocks Metal2 to
Metal4, so a wire can pass between the north and south channels only in the 30 um channel between two
lanes, in the 60 um channels beside the centre region or in the gap between the working-set columns. The
nets on the overflowing edges were the register port buses (``u_reg_front.wdata``, ``address``,
``reg_rdata``, ``u_regs.rdata``), the sequence broadcast before its lane registers
(``u_seqgen.seq_start``, ``seq_length``, ``seq_chip``) and ``K``. The placement showed why: the register
front end's cells were spread from the west column to x = 1988 um, the register block sat in the channel
beside the centre region (x = 1003 to 2130 um), and the broadcast registers of all four lanes were
bunched in the centre (mean x = 2867 um) instead of under their lanes::

   congestion.rpt:  519 vertical and 71 horizontal entries; 197 at x = 1000 to 1100 um, 293 at x = 1900 to 2000 um
   [INFO GRT-9011] Tightest area (1022.4, 144.0) (1051.2, 172.8) um: 129% of what detailed routing can fill

Fix
---

The floorplan script now writes placement guides, found by query, for every lane's own registers (south
channel under the lane, north channel over it), for the register front end and TAP (west column), for the
sequence generator (south channel under the centre region) and, in the end, for the register block (the
gap between the working-set columns). Each step was judged at global route.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow (tracks, first route)
     - Max H / V
     - What the report showed
   * - previous floorplan, south channel 60 um
     - 1,536 on 742 edges
     - 3 / 13
     - vertical beside lane 1
   * - guides kept as fences, registers only
     - 26,989
     - 17 / 42
     - the units' gates stayed between the guides, in the channel between lanes 0 and 1: "557 nets must
       cross the edge ... the router counts 124 tracks across it"
   * - guides take in each unit's own logic
     - 11,295
     - 18 / 32
     - port and repair buffers, shut out of every guide by the legalizer, went to the centre
   * - no cells in the narrow channels
     - 15,366
     - 18 / 11
     - vertical cleared; "700 nets must cross ... 510 tracks" at the east end of lane 1
   * - guides released before repair
     - 577 on 469 edges
     - 5 / 3
     - register read data and broadcast leave the centre band through the channel beside it
   * - generator, frame control and register block under the centre
     - 1,197 on 836 edges
     - 6 / 2
     - horizontal, Metal3, south channel under lanes 0 and 1
   * - south channel 80 um
     - 25 on 25 edges
     - 2 / 0
     - local, in the dense cluster under the centre
   * - the cluster may spread up the gap
     - 0
     - 0 / 0
     -

Once the top's scan chains were stitched (sixteen chains through the top's flops and the lanes'
segments), the dense cluster under the centre came 2 tracks over again, and each further change moved a
one-track overflow to another corner. Four changes cleared it for good. The register block, whose read
multiplexer gathers some 450 bits, moved from the channel into the gap itself, where its wires had made a
wall of overflow across the channel (17 edges in one run). Frame control was left to the placer, since its
wires to the datapath and to ``K`` go up the gap in any case. Only the trunk of the top's clock tree keeps
the double-spaced rule, which had filled the corner where the readout buses turn into the gap. The north
channel grew from 90 to 100 um, and the far corners of each SRAM keep their full halo. A site of padding
either side of each top cell also cleared the route, but it cost the register read path of the crossing
0.9 ns of setup (+0.11 ns left in ``func``) and failed a test-mode removal check by 53 ps, so the top is
placed without it. The lane, at a density of 0.60 with that padding, routes globally without overflow;
at 0.62 without it one edge stayed a track over after repair.

Two RTL changes stand with this run, both pipeline registers in ``rtl/top/tbims.sv``: ``cfg_enable``,
``cfg_k_mant`` and ``cfg_k_shift`` now pass a register of each lane placed over it, as the broadcast does.
``K`` is steady from the end of the division to the last bin, so the extra cycle changes no result. The
top testbench passed all 17 items with the change (``signoff run signoff/tbims.toml --only
lock,design,bench``, 2,331 cycles a frame).

Test-mode clocks
----------------

The first routed top met every ``func`` and ``mbist`` check but missed hold in ``shift`` and ``capture`` by
1.6 ns at the slow corner, from ``u_reg_front`` to ``u_regs`` (``reg_clk`` to ``clk``). In those modes both
clocks come from one tester edge, and the ``reg_clk`` tree (0.35 ns) was 3 ns shorter than the core
clock's, which spans the strip. Padding the crossings with 3,054 hold cells (a margin of 0.8 ns) cost the
register read path 0.135 ns of setup in ``func``. Instead, buffers at the root of ``reg_clk`` now bring its
latency to within 0.2 ns of the core clock's (23 buffers), and hold is repaired in capture mode at both
corners (144 cells, most of them on paths inside the core clock that the flow had left under 0.15 ns)::

   reg_clk: 23 delay buffers, latency 3.298 ns against clk 3.382 ns

Results
-------

Both levels were built in a fresh build folder, placed, routed and streamed to GDS, and the sign-off command
was run on them with ``--only timing,layout,decks``. Slack is sign-off's, setup and
hold in ns, worst over the modes; ``func`` and ``mbist`` bind setup, and every mode has the same hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - stage reached
     - global route
     - GDS, views
     - global route
     - GDS, views
   * - global route overflow (edges, tracks)
     - 6, 6
     - 0, 0
     - 742, 1,536
     - 0, 0
   * - router violations
     -
     - 0
     -
     - 0
   * - setup slow / typical / fast
     - +0.91 (flow's estimate)
     - +0.952 / +1.142 / +1.266
     - not recorded
     - +0.909 / +2.150 / +2.818
   * - hold slow / typical / fast
     - met (flow's estimate)
     - +0.259 / +0.148 / +0.072
     - not recorded
     - +0.174 / +0.097 / +0.061
   * - TNS
     - 0
     - 0
     - not recorded
     - 0
   * - cells placed, cell area (um2)
     - 13,751
     - 14,362, 201,534
     - 14,482
     - 17,167, 303,959
   * - die (um)
     - 911.0 x 1016.8
     - 928.3 x 997.9
     - 5808.5 x 1183.1
     - 5877.6 x 1198.3
   * - sign-off checks run
     -
     - 17 of 17 pass (DRC and LVS included)
     -
     - 17 of 17 pass (DRC and LVS with the lane as a checked block)

The lane's clock tree has 1.49 ns of latency and 76 ps of skew at the slow corner, the top's 3.40 ns and
0.59 ns (its own registers, the delayed ``reg_clk`` tree included). Static IR drop with ideal supplies on
the pins is 0.061% in either level.

Not checked: the kit's stricter antenna deck on the merged GDS, metal density (no fill was added), scan
stitching's own checks on this build, flat timing across the levels, and the six supply taps per rail,
which are not placed yet, so the drop above rests on ideal supplies at the pins.

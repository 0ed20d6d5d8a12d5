Integration
===========

Thunderbird-IMS is handed to chip assembly as one hardened block, ``tbims``, 5,892.96 x 1,202.04 um, with
the four lanes inside it as a hardened block of their own (``tbims_lane``). The block sits in its strip
with the TDC array to the south and the readout link to the north. Figures on this page come from the
release run named in the README unless a row names another run.

Views
-----

``make handoff`` builds both levels from a clean checkout and collects their views in ``build/handoff/``,
with ``MANIFEST.tsv`` (each file with its level, kind and corner or mode) and ``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
   * - ``tbims.gds``, ``tbims_lane.gds``
     -
     - Layout of each level with its density fill. The top's GDS holds the lane's four times and the
       working-set SRAMs.
   * - ``tbims.lef``, ``tbims_lane.lef``
     -
     - Abstract of each level: outline, pins, and an obstruction over the whole outline on every layer.
   * - ``tbims_CORNER.lib``, ``tbims_lane_CORNER.lib``
     - slow, typ, fast
     - Timing view of each corner, each written in a session of its own from the routed level with its
       clock tree's latency and extracted at the corner's RC.
   * - ``tbims.v``, ``tbims_lane.v``
     -
     - Final netlists for timing and simulation, without physical cells or supply pins. The top
       instantiates ``tbims_lane`` four times. The spare cells are in them, with their inputs on ties
       and their outputs open.
   * - ``tbims_physical.v``, ``tbims_lane_physical.v``
     -
     - Physical netlists for chip LVS: every placed cell that has devices (logic, ties, spares, decaps,
       antenna diodes, SRAMs), with ``VDD`` and ``VSS`` joined. Only the fill cells, which hold no
       device, are left out.
   * - ``tbims_CORNER.spef``, ``tbims_lane_CORNER.spef``
     - slow, typ, fast
     - Parasitics of the final layouts as sign-off reads them: the technology LEF's via resistances and
       the capacitance at 1.12, 1 and 0.88 of nominal. The fill is not in them.
   * - ``tbims.def``
     -
     - The top's final layout.
   * - ``sdc/tbims_MODE.sdc``, ``sdc/tbims_lane_MODE.sdc``
     - func, mbist, shift, capture
     - Constraints of each mode at 115 MHz, written by the timing tool from the routed level with the port
       budgets resolved against the routed clock tree. Each file stands alone.
   * - ``sdc/tbims_MODE_140.sdc``, ``sdc/tbims_lane_MODE_140.sdc``
     - func, mbist
     - The same at the 140 MHz speed grade, with ``clk`` at 7.143 ns.
   * - ``tbims.scandef``, ``tbims_lane.scandef``
     - shift, capture
     - Scan chain definitions, described in the test-mode document.
   * - ``tbims.stil``
     - shift, capture
     - Stuck-at patterns through the 16 chains (STIL, IEEE 1450) on the test-mode waveform, written from the
       final netlists by ``make atpg``.
   * - ``tbims_atpg.txt``
     - capture
     - Their coverage report: faults by level and class, uncollapsed and collapsed, the reasons for each
       class, the largest groups left, the pattern count and the test time.

The own check ``check-handoff`` holds the collection to its checksums and checks that no SDC sources
another file, and that each physical netlist holds exactly the placed cells of its level's final DEF that
have devices, each with both supply pins joined. It then times each level in each mode at the slow and fast corners in a fresh session from
the hand-off netlist, SPEF, Liberty and SDC alone, and compares the worst setup and hold slack with
sign-off's, once with the SDCs at 115 MHz against the sign-off runs at 8.695 ns and once with those of
140 MHz against the runs at 7.143 ns. Run 017 gives the comparison, within 1.04% of the clock period everywhere.

The corners are the kit's: slow 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C (the
SRAMs' fast view is characterized at -55 C).

Pins
----

Signal pins are 0.2 x 0.72 um at the block edge, on Metal3 on the west and east edges and on Metal4 on the
south and north edges. Positions count from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - South
     - Metal4
     - ``ev0_time[23:0]``, ``ev0_valid``
     - x 805.0 to 1,011.8
   * - South
     - Metal4
     - ``ev1_time[23:0]``, ``ev1_valid``
     - x 1,763.5 to 1,969.9
   * - South
     - Metal4
     - ``clk``
     - x 2,939.0
   * - South
     - Metal4
     - ``ev2_time[23:0]``, ``ev2_valid``
     - x 3,947.5 to 4,153.9
   * - South
     - Metal4
     - ``ev3_time[23:0]``, ``ev3_valid``
     - x 4,906.1 to 5,112.5
   * - North
     - Metal4
     - ``out_data[63:0]``, ``out_ready``, ``out_valid``
     - x 2,821.0 to 3,096.5
   * - East
     - Metal3
     - ``gate_out``
     - y 589.7
   * - West
     - Metal3
     - ``reg_ack``, ``reg_addr[15:0]``, ``reg_clk``, ``reg_rdata[31:0]``, ``reg_req``, ``reg_rst_n``,
       ``reg_wdata[31:0]``, ``reg_we``, ``rst_n``
     - y 12.2 to 816.9, in that order
   * - West
     - Metal3
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``tck``, ``tdi``, ``tdo``, ``test_mode``,
       ``tms``, ``trst_n``
     - y 826.1 to 1,186.1, in that order

The LEF gives every pin's exact rectangle. Inside the block each input meets a buffer and an antenna
diode, and each output is driven by a buffer.

Layers and blockages
--------------------

Inside the block, signals use Metal2 to Metal5, the grid uses Metal1 to TopMetal1, and TopMetal2 carries
the block's supply straps, which run the length of the block: 4 um wide, on a pitch of 48 um for each
rail, with VDD and VSS 24 um apart. The abstract obstructs every layer, Metal1 to TopMetal2, over the
whole outline, so the chip routes nothing over the block and places nothing inside it. Chip wiring and chip fill keep the kit's
spacing from the outline on every layer.

Supply
------

At the benches' workload the block draws 57.93 mW at 115 MHz and 70.28 mW at 140 MHz (sign-off, typical
corner), each lane 9.40 mW and 11.43 mW of it, and 27.56 mW at 115 MHz with the clock running and the
block idle. A lane does not read its bank for an event whose bin and bank repeat within two events, and
the workload's events do so 87.5% of the time. Where the events spread over the bins a lane draws up to
about 12.3 mW at 115 MHz, so a budget for any traffic takes about 69.3 mW for the block at 115 MHz and
about 84 mW at 140 MHz. The SRAMs' share rests on the kit's typical-only tables and is an estimate.

Supply enters at six taps per rail. Each tap is a 16 um length of a 4 um TopMetal2 strap, and the taps
are the block's only supply pins. The chip's supply network must land on each of them. The currents are
those of the sign-off drop analysis scaled to 1.25 times the workload's power.

.. list-table:: Supply taps on TopMetal2, 4 um high: VDD at y 617.56 to 621.56 um, VSS at y 593.56 to 597.56 um; currents at 1.25 times the workload's power (mA), release 1.5 (run 023)
   :header-rows: 1

   * - Tap
     - x (um)
     - VDD, 115 MHz
     - VSS, 115 MHz
     - VDD, 140 MHz
     - VSS, 140 MHz
   * - 1
     - 483.08 to 499.08
     - 10.64
     - 11.14
     - 12.90
     - 13.50
   * - 2
     - 1,465.24 to 1,481.24
     - 10.71
     - 10.57
     - 12.99
     - 12.83
   * - 3
     - 2,447.40 to 2,463.40
     - 8.91
     - 8.58
     - 10.81
     - 10.41
   * - 4
     - 3,429.56 to 3,445.56
     - 8.85
     - 8.54
     - 10.74
     - 10.37
   * - 5
     - 4,411.72 to 4,427.72
     - 10.41
     - 10.79
     - 12.64
     - 13.11
   * - 6
     - 5,393.88 to 5,409.88
     - 10.73
     - 10.61
     - 13.03
     - 12.89
   * - Sum
     -
     - 60.23
     - 60.23
     - 73.10
     - 73.10

Each rail carries 60.2 mA at 1.25 times the workload's 57.9 mW at 115 MHz, and 73.1 mA at 1.25 times
70.3 mW at 140 MHz; release 1.4 drew 73.9 mA and 89.7 mA. The four taps over the lanes take more than the
two over the centre region, since the lanes draw most of the power. Inside the block every supply layer
stays within the kit's DC current-density limits (SG13G2 Process Specification, section 2.15 Maximum
Current Densities), which are rated for 11 years at 105 C and are halved here for 125 C (own check
``check-grid-current``). The worst is a VSS follow-pin rail beside the clock trunk in the south channel, at
0.54 times the Metal1 limit at 115 MHz and 0.66 times at 140 MHz.
The chip's connection to each tap must carry 11.1 mA at 115 MHz and 13.5 mA at 140 MHz.

The static drop inside the block, fed at these taps, is 0.35% (VDD) and 0.30% (VSS) of 1.2 V at the
workload's power at 115 MHz, and 0.43% (VDD) and 0.36% (VSS) at 140 MHz. At the lanes' supply pins, with the lanes' own drop
added, it is 0.26% (VDD) and 0.28% (VSS) at 115 MHz and 0.32% (VDD) and 0.34% (VSS) at 140 MHz. At 1.25 times the power at
140 MHz, where the limit of 2% applies, the block's worst drop is 0.53%, so the chip's network up to
the taps may drop the remaining 1.47%.

Clocks
------

``clk`` enters in the middle of the south edge, ``reg_clk`` and ``tck`` on the west edge. Each clock's
insertion delay is the arrival at the clock pins of the registers and SRAMs of the top and of the four
lanes, from the block's clock pin, as the hand-off check reads it with the hand-off netlist, SPEF and SDC
of each mode:

.. list-table:: Insertion delay from the block's clock pins (ns, minimum / mean / maximum), the same in every mode and at both clocks
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner
     - Fast corner
   * - ``clk``
     - 2,653 registers of the top
     - 1.82 / 1.89 / 2.03
     - 0.76 / 0.81 / 0.89
   * - ``clk``
     - 5,156 registers of the four lanes, through the lanes' pins
     - 1.86 / 1.93 / 2.02
     - 0.82 / 0.85 / 0.90
   * - ``clk``
     - clock pins of the four lanes
     - 0.90 / 0.93 / 0.95
     - 0.39 / 0.41 / 0.42
   * - ``clk``
     - clock pins of the four working-set SRAMs
     - 1.21 / 1.21 / 1.21
     - 0.51 / 0.51 / 0.51
   * - ``reg_clk``
     - 83 registers of the register port front end
     - 1.38 / 1.64 / 1.64
     - 0.59 / 0.68 / 0.69
   * - ``tck``
     - 78 registers of the TAP
     - 0.48 / 0.48 / 0.49
     - 0.22 / 0.22 / 0.23

The modes differ only in the period of ``clk`` and ``reg_clk`` and in the case analysis of ``test_mode``
and ``scan_en``, which sets no clock path, so each mode gives the same arrivals. The lanes' registers are
the lane pin's arrival plus the lane's own tree (0.96 / 1.00 / 1.08 ns slow, 0.42 / 0.44 / 0.48 ns fast),
with the tree's minimum added to the earliest lane pin, its mean to the mean of the four pins and its
maximum to the latest pin. Each figure is the mean of the early and late arrival, so it leaves out the
constraints' 5% derate, which takes the late arrival of the top's registers to 1.98 ns at the slow corner.
Sign-off's own extraction reads the top's arrivals up to 0.02 ns earlier than the hand-off SPEF.

The timing views carry these latencies. The chip's tree must deliver ``clk`` to the block's pin ahead of
its own registers by the block's mean insertion delay for the budgets below to hold, and the same holds
for ``reg_clk`` and ``tck`` on the west edge. In the scan modes ``clk`` and ``reg_clk`` must come from the
same tester edge, and the block delays the root of its ``reg_clk`` tree to within 0.2 ns of the core
clock's latency, so the chip must not skew them by more than the shift-mode hold slack.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's registers. An input budget
is the time after that arrival by which the outside must have settled the input, and an output budget is
the time before the next arrival that the outside keeps for itself. Hold budgets are 0 ns on both sides.
The block's timing views give the same requirements as arcs from the block's clock pin; the hand-off
check holds each arc to its budget:

.. list-table:: Port budgets and the timing views' arcs (ns), with the least margins at 115 and 140 MHz
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Arcs, slow
     - Arcs, fast
     - Least margin at 115 MHz, slow and fast
     - Least margin at 140 MHz, slow and fast
   * - ``evN_time``, ``evN_valid``
     - ``clk``
     - input 3.9
     - setup -1.14 to -0.73, hold 0.84 to 1.26
     - setup -0.54 to -0.35, hold 0.39 to 0.58
     - setup 3.41, 4.10; hold 0.56, 0.16
     - setup 1.85, 2.54; hold 0.56, 0.16
   * - ``out_ready``
     - ``clk``
     - input 3.5
     - setup 0.36, hold 1.23
     - setup 0.08, hold 0.54
     - setup 2.71, 4.07; hold 0.58, 0.21
     - setup 1.16, 2.51; hold 0.58, 0.21
   * - ``out_data``, ``out_valid``
     - ``clk``
     - output 3.5
     - 2.54 to 2.97
     - 1.06 to 1.18
     - setup 3.82, 4.54; hold 0.60, 0.20
     - setup 2.27, 2.99; hold 0.60, 0.20
   * - ``gate_out``
     - ``clk``
     - output 3.5
     - 2.62
     - 1.11
     - setup 4.17, 4.61; hold 0.68, 0.26
     - setup 2.62, 3.06; hold 0.68, 0.26
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 20
     - setup -0.90 to 1.34, hold -0.92 to 1.02
     - setup -0.40 to 0.37, hold -0.23 to 0.44
     - setup 16.78, 18.69; hold 0.55, 0.19
     - setup 16.78, 18.69; hold 0.55, 0.19
   * - ``reg_rdata``, ``reg_ack``
     - ``reg_clk``
     - output 20
     - 2.25 to 4.82
     - 0.92 to 1.79
     - setup 16.54, 18.62; hold 0.56, 0.19
     - setup 16.54, 18.62; hold 0.56, 0.19
   * - ``tms``, ``tdi``, ``trst_n``
     - ``tck``
     - input 20
     - setup 0.55 to 0.81, hold -0.20
     - setup 0.16 to 0.28, hold -0.04 to -0.03
     - setup 28.48, 29.26; hold 0.53, 0.18
     - setup 28.48, 29.26; hold 0.53, 0.18
   * - ``tdo``
     - ``tck``, falling edge
     - output 20
     - 0.87
     - 0.38
     - setup 4.32, 4.56
     - setup 4.32, 4.56
   * - ``scan_in``
     - ``clk``
     - input 0.4 of the period in functional modes, 20 in the scan modes
     - setup -1.10 to 0.75, hold -0.65 to 1.25
     - setup -0.50 to 0.12, hold -0.08 to 0.56
     - setup 2.34, 4.04; hold 0.56, 0.18
     - setup 1.41, 3.11; hold 0.56, 0.18
   * - ``scan_out``
     - ``clk``
     - output as ``scan_in``
     - 2.75 to 2.78
     - 1.17 to 1.19
     - setup 4.04, 4.56; hold 0.81, 0.33
     - setup 3.11, 3.63; hold 0.81, 0.33

An input's setup arc is the time before the clock edge at the block's clock pin by which the input must
have settled, and its hold arc the time after that edge for which it must stay. A negative setup arc
means that the input may settle after the edge at the pin, because the edge reaches the registers some
1.8 ns later. An output's arc is its delay from the edge at the clock pin. The margin is what is left when
the neighbour uses its whole budget, counted from the mean register arrival above, with the constraints'
uncertainty. The views carry no on-chip variation derate, so the margins lie above sign-off's port slacks. The resets have arcs as
inputs of ``clk``, ``reg_clk`` and ``tck``, which the budgets of the scan modes cover; ``scan_en`` and
``test_mode`` have none, since every mode holds them constant.

At 140 MHz the chip keeps the same absolute budgets outside the block, and the block's timing views are
the same, since they hold no period. The setup margins of the ports on ``clk`` are 1.55 ns smaller, the
period's loss, and ``scan_in`` has 0.4 of the shorter period in the functional modes (2.857 ns). Hold
margins, and every margin on ``reg_clk`` and ``tck``, are the same at both clocks. The hand-off carries
the constraints of ``func`` and ``mbist`` at 140 MHz beside those at 115 MHz (``sdc/LEVEL_MODE_140.sdc``).

The neighbours must meet these budgets at either clock:

- The TDC array drives ``evN_time`` and ``evN_valid`` from registers on ``clk``. Launched at a clock edge,
  each must reach the block's pins no later than 3.9 ns after that edge reaches the block's registers,
  and must not change before that arrival. There is no back-pressure: the block takes one event per lane
  in every cycle.
- The readout link takes ``out_data`` and ``out_valid`` within 3.5 ns of the end of the cycle and drives
  ``out_ready`` within 3.5 ns of the edge. ``out_ready`` enables the block's output register directly, so
  a word is transferred in every cycle in which ``out_valid`` and ``out_ready`` are both high, and the link
  may hold ``out_ready`` low for any time.
- The pulse generator of the ion gate takes ``gate_out`` from the east edge, a register output on ``clk``,
  with 3.5 ns kept for the wire and its own setup.
- The register master and the tester use 20 ns of the 40 ns and 50 ns periods outside the block.

Reset and time base
-------------------

The resets ``rst_n``, ``reg_rst_n`` and ``trst_n`` are asserted asynchronously and must each be held low
for at least 250 ns. Each is released through a two-stage synchronizer of its own clock, and the three
may be released in any order. After ``rst_n`` the lanes clear both banks, which takes about 520 cycles,
and ``STATUS.LANES_READY`` then rises. Register accesses wait for the core to leave reset: ``reg_ack``
stays low then, apart from an access that the core took before the reset, which can still be
acknowledged at one of the first three ``reg_clk`` edges after ``rst_n`` falls. Acquisition starts with a write of ``CONTROL.RUN`` once ``LANES_READY`` is high.

The time base starts at E0, the first rising edge of ``clk`` at which the first stage of the ``rst_n``
synchronizer samples ``rst_n`` high, and counts ``clk`` cycles from there, as the interface document
defines it. A TDC whose counter is cleared by the same ``rst_n`` and counts the same ``clk`` edges matches
it exactly. Any fixed difference that remains, for example from the TDC's own reset synchronizer, is
written to ``TIME_OFFSET`` before the first start. A release of ``rst_n`` close to a ``clk`` edge can move
E0 by one cycle, so the chip should release ``rst_n`` from a register on ``clk`` that the TDC's counter
restart follows too.

Fill and density
----------------

The GDS of each level carries its density fill: Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 on the
kit's filler datatype, drawn in the level's top cell, and decap cells in the rows. The kit's density deck
passes on each level alone. Chip fill must treat the block's outline as a blockage.

.. list-table:: Density of each level with fill (the kit's density deck in the sign-off runs)
   :header-rows: 1

   * - Layer
     - Lane
     - Top
     - Rule
   * - Activ
     - 39.2%
     - 38.9%
     - at least 35%
   * - Metal1 to Metal5, lowest
     - 36.0% (Metal2)
     - 41.4% (Metal1)
     - 35% to 60%
   * - Metal1 to Metal5, highest
     - 51.5% (Metal5)
     - 50.0% (Metal5)
     - 35% to 60%
   * - TopMetal1
     - 35.6%
     - 35.1%
     - at least 25%
   * - TopMetal2
     - 31.0%
     - 47.4%
     - at least 25%

Test
----

The test modes, the scan chains, MBIST through the TAP and the pin states of each mode are described in
the test-mode document. In every functional use ``test_mode`` and ``scan_en`` are tied or held at 0, and
``tck`` may be stopped with ``trst_n`` low.

Metal-only fixes
----------------

Both levels carry spare cells for logic fixes after the base layers are made: 20 clusters in each lane
and 107 in the top, each with two flip-flops with reset, two each of NAND2, NOR2 and inverters, a MUX2,
an AND-OR gate, a buffer and their ties, so that every standard cell lies within 150 um of a cluster. The
floorplan document gives their content, names and places. Their inputs are tied and their outputs open,
so they appear in the final and physical netlists, draw only leakage, and are out of the scan chains and
the clock trees. A chip-level flow must keep them: they are fixed in place, and their gates and ties are
marked don't-touch.

``make eco-drill`` shows the use. It puts a changed RTL into each level's routed layout on the nearest
free spares, routes only the touched nets again, and signs the result off with the base layers, pins and
outline of the release frozen (the floorplan document, section Metal-only ECO). The hand-off holds the
release's views. A metal-only fix changes no pin, outline or Liberty arc of a level beyond the paths
through the changed logic, and the views must then be written again from the changed level.

Test access
-----------

The stuck-at patterns set the block's functional inputs and strobe its functional outputs in every capture,
as the test-mode document describes, so their coverage holds only where the chip gives the tester those
pins while the block is in test mode: the event inputs, ``out_ready``, the register port, ``tms`` and
``tdi``, and ``out_data``, ``out_valid``, ``gate_out``, ``reg_rdata``, ``reg_ack`` and ``tdo``. A chip
that gives them no access, with its neighbours' scan chains, pads or test muxes, must hold the inputs at 0
and leave the outputs unstrobed. The coverage for that case is in the coverage report of the run made
without port access (``build/atpg/no_access``) and in the README. Both cases need ``scan_in``,
``scan_out``, ``scan_en``, ``test_mode``, ``trst_n``, ``rst_n``, ``reg_rst_n``, ``clk`` and ``reg_clk``
from the tester, and ``tck`` held low.

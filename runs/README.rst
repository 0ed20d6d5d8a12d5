Runs
====

One row for each run that decided something. Times are setup and hold worst slack at the slow and fast corner in ``func``, in ns, at 8.695 ns up to run 012 and at 7.143 ns from run 013 on. Overflow counts global-route edges, DRC counts router markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - lane
     - placement
     - +0.479
     - 0
     - -0.259 (before tree)
     - 
     - 
     - 13,751
     - 466,821 (synthesis, SRAMs included)
   * - 001
     - top
     - placement
     - +0.295
     - 0
     - -0.372 (before tree)
     - 
     - 
     - 14,482
     - 
   * - 002
     - lane
     - routed, GDS, views
     - +0.861
     - 0
     - +0.077
     - 0
     - 0
     - 14,214
     - 201,534 cells, 926,389 die
   * - 002
     - top
     - routed, GDS, views
     - +1.111
     - 0
     - +0.057
     - 0
     - 0
     - 16,796
     - 303,959 cells, 7,042,893 die
   * - 003
     - lane
     - sign-off, SIGNOFF PASS
     - +0.952
     - 0
     - +0.072
     - 0
     - 0
     - 14,362
     - 201,534 cells, 926,390 die
   * - 003
     - top
     - sign-off, SIGNOFF PASS
     - +0.909
     - 0
     - +0.061
     - 0
     - 0
     - 17,167
     - 303,959 cells, 7,043,000 die
   * - 004
     - lane
     - sign-off from a clean checkout, SIGNOFF PASS
     - +0.952
     - 0
     - +0.072
     - 0
     - 0
     - 14,362
     - 201,534 cells, 926,390 die
   * - 004
     - top
     - sign-off from a clean checkout, SIGNOFF PASS
     - +0.541
     - 0
     - +0.040
     - 0
     - 0
     - 17,282
     - 305,541 cells, 7,042,893 die
   * - 005
     - lane
     - sign-off from a clean checkout with density fill, SIGNOFF PASS
     - +0.952
     - 0
     - +0.072
     - 0
     - 0
     - 14,362
     - 201,534 cells, 926,389 die
   * - 005
     - top
     - sign-off from a clean checkout with density fill, SIGNOFF PASS
     - +0.734
     - 0
     - +0.088
     - 0
     - 0
     - 17,590
     - 309,220 cells, 7,042,893 die
   * - 006
     - lane
     - release 1.0 from a clean checkout, layout of run 005, SIGNOFF PASS with the release bars
     - +0.952
     - 0
     - +0.072
     - 0
     - 0
     - 14,362
     - 201,534 cells, 926,389 die
   * - 006
     - top
     - release 1.0 from a clean checkout, layout of run 005, SIGNOFF PASS with the release bars
     - +0.734
     - 0
     - +0.088
     - 0
     - 0
     - 17,590
     - 309,220 cells, 7,042,893 die
   * - 007
     - lane
     - spare cells, routed, SIGNOFF PASS
     - +0.969
     - 0
     - +0.068
     - 0
     - 0
     - 14,650
     - 205,851 cells, 926,389 die
   * - 007
     - top
     - spare cells, routed, SIGNOFF PASS; three own checks failed, then the routed clock balance step
     - +1.045
     - 0
     - +0.092
     - 0
     - 0
     - 19,780
     - 340,251 cells, 7,042,893 die
   * - 008
     - lane
     - release 1.1 from a clean checkout, spare cells, SIGNOFF PASS with the release bars
     - +0.969
     - 0
     - +0.068
     - 0
     - 0
     - 14,650
     - 205,851 cells, 926,389 die
   * - 008
     - top
     - release 1.1 from a clean checkout, spare cells and the routed clock balance, SIGNOFF PASS with the release bars
     - +1.046
     - 0
     - +0.092
     - 0
     - 0
     - 19,709
     - 339,725 cells, 7,042,893 die
   * - 009
     - lane
     - metal-only ECO on the release layout (a spare flop and four gates), SIGNOFF PASS with the base layers frozen
     - +0.890
     - 0
     - +0.068
     - 0
     - 0
     - 14,650
     - 205,851 cells, 926,389 die
   * - 009
     - top
     - metal-only ECO on the release layout (seven spare gates), SIGNOFF PASS with the base layers frozen
     - +1.046
     - 0
     - +0.092
     - 0
     - 0
     - 19,709
     - 339,725 cells, 7,042,893 die
   * - 010
     - lane
     - planned clock trunk (build f), routed, SIGNOFF PASS with the figures recorded
     - +0.919
     - 0
     - +0.058
     - 0
     - 0
     - 14,538
     - 205,178 cells, 926,389 die
   * - 010
     - top
     - planned clock trunk, leaves at 0.15 ns of slew, routed hold repair at 0.21 ns slow (build f), SIGNOFF PASS with the figures recorded
     - +1.151
     - 0
     - +0.098
     - 0
     - 0
     - 18,147
     - 321,838 cells, 7,042,893 die
   * - 011
     - lane
     - release 1.2 from a clean checkout, SIGNOFF PASS with the release bars
     - +0.919
     - 0
     - +0.058
     - 0
     - 0
     - 14,538
     - 205,178 cells, 926,389 die
   * - 011
     - top
     - release 1.2 from a clean checkout, SIGNOFF PASS with the release bars
     - +1.151
     - 0
     - +0.098
     - 0
     - 0
     - 18,147
     - 321,838 cells, 7,042,893 die
   * - 013
     - lane
     - build a: release 1.2's RTL placed and routed at 7.143 ns, SRAM lead 0.55 ns; sign-off slack at 7.143 ns (+0.918 at 8.695 ns)
     - +0.039
     - 0
     - +0.080
     - 
     - 0
     - 
     - 207,020 cells
   * - 013
     - top
     - build a: as the lane, SRAM lead 0.70 ns; the lanes' pins 0.133 ns apart (+1.402 at 8.695 ns)
     - +0.300
     - 0
     - +0.118
     - 
     - 
     - 
     - 
   * - 013
     - lane
     - build d: lane synthesized for 6.5 ns, setup repair margin 0.5 ns, SIGNOFF PASS at both clocks with the figures recorded (+0.930 at 8.695 ns)
     - +0.082
     - 0
     - +0.083
     - 1 edge
     - 0
     - 14,560
     - 205,136 cells, 928,305 die
   * - 013
     - top
     - build d: routed clock trim by resizing, the lanes' pins 0.087 ns apart, figures recorded (+1.513 at 8.695 ns)
     - +0.245
     - 0
     - +0.121
     - 0
     - 
     - 17,793
     - 320,666 cells, 7,052,096 die
   * - 014
     - lane
     - release 1.3 from a clean checkout, SIGNOFF PASS with the release bars at 7.143 ns (shown) and 8.695 ns (+0.930)
     - +0.082
     - 0
     - +0.083
     - 1 edge
     - 0
     - 14,560
     - 205,136 cells, 928,305 die
   * - 014
     - top
     - release 1.3 from a clean checkout, SIGNOFF PASS with the release bars at 7.143 ns (shown) and 8.695 ns (+1.513)
     - +0.245
     - 0
     - +0.121
     - 0
     - 0
     - 17,793
     - 320,666 cells, 7,052,096 die
   * - 015
     - lane
     - metal-only ECO on the release 1.3 layout (a spare flop and four gates), SIGNOFF PASS at 7.143 ns with the base layers frozen
     - +0.082
     - 0
     - +0.083
     - 
     - 0
     - 14,560
     - 205,136 cells, 928,305 die
   * - 015
     - top
     - metal-only ECO on the release 1.3 layout (five gates), SIGNOFF PASS at 7.143 ns with the base layers frozen
     - +0.245
     - 0
     - +0.122
     - 
     - 0
     - 17,793
     - 320,666 cells, 7,052,096 die
   * - 016
     - both
     - stuck-at patterns on the release 1.3 netlists: test coverage 96.37% (whole block), 97.20% (lanes), 93.30% (top), 2,789 patterns
     - 
     - 
     - 
     - 
     - 
     - 76,033
     - no layout change
   * - 017
     - lane
     - observation of the banks' inputs (4 flops a bank), one row taller; SIGNOFF PASS at both clocks with the figures recorded (+0.959 at 8.695 ns)
     - +0.094
     - 0
     - +0.067
     - 2 edges
     - 0
     - 14,781
     - 208,057 cells, 933,745 die
   * - 017
     - top
     - observation of the working set's inputs (12 flops each), tap trim after routing; SIGNOFF PASS at both clocks with the figures recorded (+1.464 at 8.695 ns); stuck-at test coverage 98.10% (whole block), 97.02% (top)
     - +0.270
     - 0
     - +0.063
     - 0
     - 0
     - 18,719
     - 331,594 cells, 7,083,574 die
   * - 018
     - lane
     - release 1.4, clean clone of 70b010c, layouts equal to run 017's; SIGNOFF PASS with ``--release`` at both clocks (+0.959 at 8.695 ns)
     - +0.094
     - 0
     - +0.067
     - 2 edges
     - 0
     - 14,781
     - 208,057 cells, 933,745 die
   * - 018
     - top
     - release 1.4; SIGNOFF PASS with ``--release`` at both clocks (+1.464 at 8.695 ns); stuck-at with the prover: test coverage 98.11% (whole block), 97.03% (top), 2,872 patterns
     - +0.270
     - 0
     - +0.063
     - 0
     - 0
     - 18,719
     - 331,594 cells, 7,083,574 die
   * - 019
     - both
     - power breakdown of release 1.4 on run 018's layouts and sign-off runs: whole block 71.02 mW, of which the lanes' banks 33.18 mW (estimate) and 0.685 of the lane's 0.878 reads per cycle unused; idle 28.94 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - no layout change
   * - 020
     - lane
     - release 1.5 candidate: read skip and collar gate (third build; the second's die was 935,668 um2, over the goal); SIGNOFF PASS at both clocks with the figures recorded (+0.976 at 8.695 ns), 9.402 mW
     - +0.073
     - 0
     - +0.067
     - 0
     - 0
     - 14,825
     - 208,709 cells, 933,745 die
   * - 020
     - top
     - release 1.5 candidate: observation taps moved to the macro pins through 263 buffers (the first move failed slew and fanout); SIGNOFF PASS at both clocks with the figures recorded (+1.629 at 8.695 ns); whole block 57.74 mW; stuck-at test coverage 98.40% (whole block), 98.25% (top), after 96.93% at the top before the move
     - +0.278
     - 0
     - +0.044
     - 9 edges
     - 0
     - 18,691
     - 330,179 cells, 7,083,574 die
   * - 021
     - lane
     - rebuilt for the register port and TAP mend, the lane's RTL unchanged: SIGNOFF PASS at both clocks with every recorded figure equal to run 020's
     - +0.073
     - 0
     - +0.067
     - 0
     - 0
     - 14,825
     - 208,709 cells, 933,745 die
   * - 021
     - top
     - register port reset crossings and TAP update edges mended (reset-skew bench fails before, passes after); SIGNOFF PASS at both clocks with the figures recorded (+1.257 at 8.695 ns); 57.94 mW; stuck-at test coverage 98.41% (whole block), 98.30% (top); ``check-grid-current`` fails at 140 MHz (ratio 1.178 on the VSS rail in the south channel, open)
     - +0.323
     - 0
     - +0.056
     - 1 edge
     - 0
     - 18,350
     - 330,803 cells, 7,083,574 die
   * - 022
     - lane
     - built again from the same inputs, the same DEF; SIGNOFF PASS at both clocks, recorded figures equal to run 021's
     - +0.073
     - 0
     - +0.067
     - 0
     - 0
     - 14,825
     - 208,709 cells, 933,745 die
   * - 022
     - top
     - TopMetal1 pairs run the full height of the channels between lanes, so VSS feeds the south and north channels beside every lane; ``check-grid-current`` reads each follow-pin rail whole and passes at both clocks (worst rail 0.661 at 140 MHz, run 021: 1.185); SIGNOFF PASS at both clocks (+1.486 at 8.695 ns); ``check-fill-timing`` fails at 140 MHz (-0.086 with the fill as grounded metal, open)
     - +0.288
     - 0
     - +0.066
     - 1 edge
     - 0
     - 18,402
     - 330,607 cells, 7,083,574 die
   * - 023
     - top
     - the routed repair sees the density fill of a first pass as grounded metal: 195 weak drivers of long wires buffered (slew with the fill over 1.0 ns), setup to 0.2 ns with the fill; ``check-fill-timing`` at 140 MHz +0.298 (run 022: -0.086); SIGNOFF PASS at both clocks (+1.678 at 8.695 ns), every own check passes at both clocks
     - +0.288
     - 0
     - +0.066
     - 1 edge
     - 0
     - 18,597
     - 333,438 cells, 7,083,574 die
   * - 024
     - lane
     - ``make signoff`` on an empty build folder: built again from synthesis, every recorded figure equal to run 023's; SIGNOFF PASS at both clocks; the ECO signed off and recorded (+0.073 at 7.143 ns)
     - +0.073
     - 0
     - +0.067
     - 0
     - 0
     - 14,825
     - 208,709 cells, 933,745 die
   * - 024
     - top
     - ``make signoff`` on an empty build folder: the routed repair's first pass writes ``5_route.sdc`` and waits for the lane's GDS, the ECO cone walks past full nets; every recorded figure equal to run 023's; SIGNOFF PASS at both clocks (115 MHz made again alone after a time-out of the router's check), every own check passes; the ECO signed off and recorded (+0.288 at 7.143 ns)
     - +0.288
     - 0
     - +0.066
     - 1 edge
     - 0
     - 18,597
     - 333,438 cells, 7,083,574 die
   * - 025
     - lane
     - one ``make signoff`` in a clean clone of 1bbf07a: synthesis to sign-off and every own check without a fault, final DEF and netlist equal to run 024's; SIGNOFF PASS at both clocks (29 checks, lock not applicable in the clone); stopped as the ECO drill began, the drill made on a copy of the build (ECO SIGNOFF PASS, +0.073 at 7.143 ns)
     - +0.073
     - 0
     - +0.067
     - 0
     - 0
     - 14,825
     - 208,709 cells, 933,745 die
   * - 025
     - top
     - one ``make signoff`` in a clean clone of 1bbf07a: synthesis to sign-off and all 28 own checks without a fault, final DEF and netlist equal to run 024's; SIGNOFF PASS at both clocks (30 checks, routing check 34 and 39 minutes alone); the ECO drill made on a copy of the build (ECO SIGNOFF PASS, +0.288 at 7.143 ns)
     - +0.288
     - 0
     - +0.066
     - 1 edge
     - 0
     - 18,597
     - 333,438 cells, 7,083,574 die

Run 017: the SRAM inputs observed, the layouts built again and signed off with the record
=========================================================================================

The observation flops of the test-mode note (section Observation of the SRAM inputs) went into the RTL,
both levels were built again at 7.143 ns (``make lane-final lane-views top-final top-views BUILD=...
THREADS=8``), and each level was signed off at both clocks with ``--record``, which renewed the rows of
``runs/signoff.csv``. The stuck-at run and the own checks then ran on the same layouts.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Outcome
   * - a
     - First draft: 9 flops a bank over the banks' functional and BIST pins, 12 a working-set SRAM
     - Synthesis removed every observation flop and its tree, since nothing reads them: the netlists were
       release 1.3's. A trial synthesis with the flops kept put the lane at 935,187 um2, over its outline.
   * - b
     - Flops kept by attribute; 4 flops a bank over the 52 functional pins only
     - The lane synthesized to 168,814 um2 and a die of 933,745 um2, one row taller; but the floorplan's
       dead-logic removal took out the 116 cells of the observation again (``Removed 116 unused
       instances``). ``flow/keep_observe.tcl`` now marks the flops before that step and the scan swap lifts
       the mark.
   * - c
     - The same with the flops kept through the floorplan
     - 80 observation flops in the chains (8 a lane, 48 at the top), chains of 489 and 490 flops. Stuck-at
       test coverage 98.10% (whole block), 98.41% (lanes), 97.01% (top). The own check ``clock-balance``
       failed: the top's registers and latches 0.405 ns apart at the slow corner, against 0.30 ns.

In build c the tap ``clk_tap_north_1`` came out of routing 0.18 ns ahead of the top's mean and
``clk_tap_north_0`` 0.09 ns, though the global route at the tree had put both within 0.02 ns. The routed
clock trim (``flow/clock_balance.tcl``) balanced only the lanes. It now trims the taps first::

   clock balance: clk_tap_north_0 gets sg13g2_buf_2, registers -0.012 ns from the top's
   clock balance: clk_tap_north_1 gets sg13g2_buf_2, registers -0.075 ns from the top's
   clock balance: clk_tap_north_1 gets sg13g2_buf_2, registers +0.022 ns from the top's
   clock balance: clk_tap_south_2 now sg13g2_buf_8, registers +0.018 ns from the top's
   clock balance: clk_tap_north_3 now sg13g2_buf_8, registers -0.001 ns from the top's
   clock balance: clk_tap_west gets sg13g2_buf_2, registers -0.006 ns from the top's

The top was routed again from its detailed route (build d); the lane is build c's. ``clock-balance`` then
passed at both clocks: the top's registers 1.980 ns mean with 0.220 ns of skew (slow corner), the lanes'
pins 0.971 ns mean and 0.042 ns apart, each lane's registers -0.022 to +0.056 ns from the top's in every
mode and corner.

The sign-off configurations of the top also had to follow the layout: the lanes are 1.92 um wider, so the
supply taps moved by up to 7 um and ``check-supply`` failed on the old sources (0.64 to 7.04 um off). The
top's first record runs were stopped and run again with the taps' places.

Sign-off with the record
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup
     - Hold (fast)
     - Power
     - Drop (worst)
   * - ``tbims_lane`` (8.695 ns)
     - SIGNOFF PASS, 29 checks
     - +0.959 ns
     - +0.067 ns
     - 12.72 mW
     - 0.057%
   * - ``tbims_lane_140`` (7.143 ns)
     - SIGNOFF PASS, 29 checks
     - +0.094 ns
     - +0.067 ns
     - 15.47 mW
     - 0.071%
   * - ``tbims`` (8.695 ns)
     - SIGNOFF PASS, 30 checks
     - +1.464 ns
     - +0.063 ns
     - 71.02 mW
     - 0.415%
   * - ``tbims_140`` (7.143 ns)
     - SIGNOFF PASS, 30 checks
     - +0.270 ns
     - +0.063 ns
     - 86.20 mW
     - 0.504%

The record check itself is not applicable in a run that writes the record, so each run shows one check
fewer than a release run. The first run of ``tbims`` at 8.695 ns was killed by the machine's memory limit
while both top runs, the two physical LVS runs of the top and the stuck-at runs shared it; it was run again
alone. Against release 1.3 the lane's power at 115 MHz rose 0.6% and the top's 1.3%; the lane's cell area
rose 2,921 um2 and the top's 10,928 um2, of which the observation logic is 2,070 um2 a lane and 8,461 um2 at
the top (the cells whose every output reaches only observation flops).

Stuck-at patterns on build d
----------------------------

``make atpg THREADS=4`` (the run without port access beside it on 2 threads) took 36 minutes at 3.06 GB
while the top's sign-off runs shared the machine::

   level   universe       faults        DT        DC        UT        UU        UB        UR        AU        ND    test%   fault%
   all     pins           520532    435361     50491      8420     13366      2613       870      9301       110    98.10    93.34
   lanes   pins           399072    347318     32119      6340      6336       148       674      6060        77    98.41    95.08
   top     pins           121460     88043     18372      2080      7030      2465       196      3241        33    97.02    87.61
   patterns: 2866 (2 chain test, 2852 capture, 12 reset), kept of 40458 by reverse-order fault simulation
   test time at 25 MHz: 1413428 cycles, 56.537 ms

A second run at 6 threads, after dead code was taken out of the program (commit 3b84ced), gave the same
table and byte for byte the same patterns. Without port access the figures are 98.09%, 98.41% and 96.98%. The gate-level simulation of all 2,866
patterns in 16 slices, four at a time, passed in 353 seconds (20,547,820 bits compared; the longest slice
141 s at 0.5 GB). With pin B of ``_14759_`` stuck at 1, which 59 patterns detect, the run failed at 23
patterns that it printed (at most 50 mismatches a slice), the first pattern 75, every one among the 59.

The pattern bench first failed on build c's patterns: it assumed 485 shift cycles, and the chains are now
490 flops long. It now takes the length from the pattern set. The model check (``make atpg-bad``) first
passed a chain definition with two flops of chain 3 swapped, since a pure shift register unloads the same
bits whichever flop holds them; it now also compares the loaded flops with the definition, and the bad case
fails with ``chain model: 2 flops hold another bit than the chain definition loads there``.

Physical LVS and ECO drill
-------------------------

``make -j3 check-physical-lvs PIN='nice -n 10'`` ran the kit's LVS deck on both levels' GDS against their
physical netlists, every verdict as expected::

   tbims_lane        match (57 circuits), 24:33, 0.99 GB
   tbims_lane, bad   mismatch at the two swapped gates, 16:12, 0.99 GB
   tbims             match (63 of 63 circuits, the lane among them), 1:34:28, 2.39 GB
   tbims, bad        mismatch, 62 circuits match and tbims does not, 1:42:06, 2.39 GB

The top's runs took longer than run 015's 82 minutes because the top's sign-off runs and the stuck-at runs
shared the machine.

``make eco-drill SIGNOFF_FLAGS=--record THREADS=3`` put the test changes of ``eco/`` into both levels'
layouts on their spare cells, in metal alone, and signed off each result at 7.143 ns with the base layers,
pins and outline frozen; the patches applied to the new RTL with an offset of two lines.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares taken
     - Nets routed again
     - Setup at 7.143 ns, flow, before and after
     - Sign-off
   * - Lane
     - a flop and four gates (two NOR, two inverters), cluster 13
     - 13
     - +0.102, +0.102
     - SIGNOFF PASS (30 checks, ``frozen`` among them); setup +0.094 ns, hold +0.067 ns, as the layout's
   * - Top
     - five gates (two NOR, an AND-OR, two inverters), cluster 2
     - 13, two of them moved by the router
     - +0.281, +0.281
     - SIGNOFF PASS (31 checks, ``frozen`` among them); setup +0.270 ns, hold +0.063 ns, as the layout's; the drill took 90 minutes at 3 threads

Not run: the release run in a clean clone with the release bars. It stays open for release 1.4.

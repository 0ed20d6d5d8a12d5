Run 018: the stuck-at prover, and release 1.4
=============================================

Release 1.4 is commit 70b010c. Before its release run, the redundant class of the stuck-at run was checked
by a second prover, which found faults that quaigh had left without a pattern though they have one. The
pattern flow now sends every fault that quaigh leaves to that prover (``dft/prove.py``), and the release
run took the new flow.

Faults that quaigh left
-----------------------

Run 017 classed 838 collapsed faults (870 pin faults) redundant because quaigh's job on the fan-in cone of
every observed point that they reach ended without a pattern for them. A miter of the capture model's good
and faulty copies for each of the 870, solved by z3 with the macros' outputs and the flops off the chains
free, gave the following. This check ran as a standalone script, the first form of the prover that the
flow now holds, on build ``b14a``'s fault table::

   870 claimed redundant: 850 unsat, 20 sat
   of the 20, with the unknown sources held at 0 as in the pattern run: 8 sat, 12 unsat
   the 8 patterns replayed by the project's fault simulator: 8 of 8 detect their fault

So 8 pin faults had patterns (pin B of ``_11092_`` stuck at 1 among them, and pins A1 and A2 of
``u_lane3/_21991_``), and 12 can be told only through an unknown value, such as the reset pins of two TAP
flops, which ``trst_n`` holds, stuck at 1. On quaigh's own network of the cone that held ``_11092_``
(``pass1_0000.bench``, 1,273 inputs), a miter of that network finds the fault satisfiable, and a
simulation of that network shows that none of the 3,021 patterns that quaigh wrote for it detects the
fault, though quaigh ended normally. Both were one-off scripts, not kept. The cause inside quaigh 0.0.5 was
not traced. The flow no longer counts on quaigh's end for any class.

The prover
----------

``dft/atpg.py`` now takes every fault that random patterns and quaigh leave to the prover:

- Capture, and reset where the reset pins reach the fault: a miter unsatisfiable with every unknown source
  free proves the fault redundant in that pattern. Otherwise the miter with the unknown sources at 0 gives a
  pattern, which the fault simulator replays before the fault counts, or shows that only an unknown value
  tells the fault (class AU).
- Shift: a fault that only the chain test can reach, and that it misses, is proven never seen in shift
  when no shift cycle, from any state and with every source free, changes a flop's next state or a scan
  output.
- A fault is proven redundant (UR) only where every pattern kind that reaches it is proven.
- Control: 16 faults that capture patterns detect must come back satisfiable, or the run stops.

``make atpg-prove`` is a new own check: the prover must find the first detected fault of the table
satisfiable and the first redundant one unsatisfiable (exit status 3). It was seen to fail on a copy of
run 017's table with the redundant row of pin B of ``_11092_`` stuck at 1 put first
(``make atpg-prove ATPG=...``, 81 s)::

   _09310_,A,0: unknowns free sat, unknowns at 0 sat
   _11092_,B,1: unknowns free sat, unknowns at 0 sat
   make: *** [dft/atpg.mk:46: atpg-prove] Error 1

On the netlists of commit 9798ab0 (build ``b14a``, equal to the release's), at 6 threads, 15.8 minutes at
3.06 GB, every miter solved within 9 s::

   prover, capture: 855 faults, 841 proven redundant, 6 detectable only through an unknown value, 8 given a pattern (0 of them missed by its replay), 0 undecided; slowest 8.6 s
   prover, reset: 1 faults, 1 proven redundant, 0 detectable only through an unknown value, 0 given a pattern (0 of them missed by its replay), 0 undecided; slowest 0.0 s
   prover: of the 856 faults that quaigh left without a pattern in a finished job, 841 proven redundant, 6 detectable only through an unknown value, 8 detected by the prover's patterns, 1 by later quaigh patterns
   prover: control, 16 faults detected by simulation, all satisfiable
   prover, shift: 114 faults that the chain test leaves, 87 proven never seen in shift, 27 not, 0 undecided

.. list-table:: Stuck-at figures on the same netlists, pin faults
   :header-rows: 1

   * - Figure
     - Run 017 (quaigh's word)
     - Run 018 (prover)
   * - Test coverage, whole block
     - 98.10%
     - 98.11%
   * - Test coverage, lanes
     - 98.41%
     - 98.42%
   * - Test coverage, top
     - 97.02%
     - 97.03%
   * - UR, AU, ND (pin faults)
     - 870, 9,301, 110
     - 937, 9,313, 27
   * - Patterns, test time at 25 MHz
     - 2,866, 56.5 ms
     - 2,872, 56.7 ms

The top gains 6 detected pin faults and 12 ATPG-untestable ones, and 23 of its undetected faults are now
proven redundant, so its margin over 97% stays about the same (about 27 pin faults).

Release run
-----------

``make release THREADS=8`` in a clean clone of commit 70b010c, placed beside the project's lock, built both
levels from the RTL to GDS at 7.143 ns, signed off each level at both clocks with the release bars
(``--release``), ran every own check, those that depend on the clock at both clocks, and collected the
hand-off. It took 91 minutes at up to 8.6 GB; the flow's steps came from the layout program's cache of run
017's builds. The final DEFs and netlists of both levels are byte for byte run 017's, in which
``runs/signoff.csv`` was written; the GDS files differ only in their time stamps.

::

   tbims_lane      PASS  slack 84 of 84   PASS  lvs 10 of 10 (199 s)  PASS  drc 3 of 3 (361 s)    PASS  record 18 of 18
   tbims_lane      figures: setup_slack_ns=0.9591 hold_slack_ns=0.067433 power_mw=12.724 cell_area_um2=2.0806e+05
   tbims_lane      SIGNOFF PASS tbims_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tbims_lane_140  PASS  slack 84 of 84   PASS  lvs 10 of 10 (203 s)  PASS  drc 3 of 3 (360 s)    PASS  record 18 of 18
   tbims_lane_140  figures: setup_slack_ns=0.093708 hold_slack_ns=0.067433 power_mw=15.466 cell_area_um2=2.0806e+05
   tbims_lane_140  SIGNOFF PASS tbims_lane_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tbims           PASS  slack 96 of 96   PASS  lvs 11 of 11 (751 s)  PASS  drc 3 of 3 (1,525 s)  PASS  record 16 of 16
   tbims           figures: setup_slack_ns=1.4644 hold_slack_ns=0.062715 power_mw=71.017 cell_area_um2=3.3159e+05
   tbims           SIGNOFF PASS tbims: 31 passed; not applicable: frozen, rebuilt, faults
   tbims_140       PASS  slack 96 of 96   PASS  lvs 11 of 11 (732 s)  PASS  drc 3 of 3 (1,524 s)  PASS  record 16 of 16
   tbims_140       figures: setup_slack_ns=0.26954 hold_slack_ns=0.062715 power_mw=86.199 cell_area_um2=3.3159e+05
   tbims_140       SIGNOFF PASS tbims_140: 31 passed; not applicable: frozen, rebuilt, faults

All 25 own checks passed (``build/checks/summary.txt``): ``scan-check``, ``scan-sim``, ``atpg``,
``atpg-bad``, ``atpg-prove``, ``atpg-sim``, ``netlist-mbist``, ``netlist-xcheck``, ``check-topmetal2``,
``check-spares``, ``check-regions``, ``check-floorplan-final`` and ``check-antenna-strict``, and
``flat-timing``, ``clock-balance``, ``check-supply``, ``check-grid-current``, ``check-fill-timing`` and
``check-handoff`` at 115 and at 140 MHz. The hand-off holds 37 files, ``tbims.stil`` and
``tbims_atpg.txt`` among them.

The stuck-at run in the release gave the table above byte for byte, and the same patterns as the run at 6
threads on build ``b14a``::

   level   universe       faults        DT        DC        UT        UU        UB        UR        AU        ND    test%   fault%
   all     pins           520532    435369     50487      8420     13366      2613       937      9313        27    98.11    93.34
   lanes   pins           399072    347320     32115      6340      6336       148       736      6060        17    98.42    95.08
   top     pins           121460     88049     18372      2080      7030      2465       201      3253        10    97.03    87.62
   patterns: 2872 (2 chain test, 2858 capture, 12 reset), kept of 40466 by reverse-order fault simulation
   test time at 25 MHz: 1416386 cycles, 56.655 ms

.. list-table:: Times and memory of the stuck-at steps in the release run
   :header-rows: 1

   * - Step
     - Time
     - Memory
   * - ``atpg``, with ports (8 threads)
     - 13.3 minutes, of which the prover 48 s in capture and reset and 53 s in shift (slowest miter 8.6 s)
     - 3.06 GB
   * - ``atpg``, without port access (4 threads, beside it)
     - 18.9 minutes
     - not measured apart
   * - ``atpg-sim``, 16 slices, 8 at once
     - 130 s, the longest slice 73 s
     - 0.52 GB a slice at most
   * - ``atpg-prove``
     - two model loads and two miters
     - not measured

Without port access the coverage is 98.11% (whole block), 98.43% (lanes) and 96.99% (top, 97.18%
collapsed); the prover there decided 960 capture faults (949 redundant, 5 only through an unknown value, 6
with patterns), 109 reset faults (all redundant) and 104 of the chain test (87 never seen in shift).

The bad cases failed as they must: ``atpg-bad`` with ``chain model: 2 flops hold another bit than the
chain definition loads there``, and ``atpg-sim`` with pin A of ``_14759_`` stuck at 1, which 60 patterns
detect, failing at 23 patterns shown (the first 75), each among the 60, while the 5 slices without any of
them passed.

Not run in this release run: the physical LVS and the ECO drill, which ran on the same layouts in run 017.
CI (``.ci/run``, empty HOME) passed on a clean clone of 70b010c in 423 s.

Run 020: power recovery, release 1.5 candidate
==============================================

The power plan drawn from run 019 (the power document, section Measures) took two measures in the lane: an
event's bank read is not made when the forwarding path will supply its count, and the BIST collar's 64
flops for port B's read data are clocked through a gate of their own. Both levels were built again at
7.143 ns and signed off at both clocks with ``--record``, at 8 threads, in build ``b15``.

Builds
------

Three lane builds were needed.

- Build 1 had the read skip alone: synthesized area 470,651 um2 (+94 um2), the die unchanged at
  933,745 um2, sign-off power not measured.
- Build 2 added the collar gate, enabled by ``check_delay[1] & port_delay[1]``. Synthesis no longer
  merged eight registers and came out 1,148 um2 larger, and the lane's outline followed::

     FAIL  goals        1 of 2 items passed, 0 s
             fail die_area_um2: 9.3567e+05 (at most 9.35e+05)

- Build 3 opens the gate before every compare (``check_delay[1]``), which serves port B's compares the
  same and loads the flops also on port A's. Synthesis gave 470,761 um2 and the die is again 933,745 um2.
  This is the candidate.

The collar's gate group came out of the tree 0.029 ns before the target with one delay cell, and 1.111
ns routed against 1.092 ns for the core tap's registers, so the port B read path keeps its budget (the
design review, row P1).

Sign-off
--------

SIGNOFF PASS at ``tbims_lane`` (29 checks), ``tbims_lane_140`` (29), ``tbims`` (30) and ``tbims_140``
(30), each with its figures written to ``runs/signoff.csv``. The top's figures are those of the final
layout, with the observation taps moved (below); the lanes' layout did not change after their runs::

   SIGNOFF PASS tbims_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tbims_140: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Release 1.4 (run 018) against this run, sign-off
   :header-rows: 1

   * - Figure
     - Lane, 1.4
     - Lane, 1.5
     - Top, 1.4
     - Top, 1.5
   * - power at 115 MHz (whole block at the top)
     - 12.724 mW
     - 9.402 mW
     - 71.02 mW
     - 57.74 mW
   * - power at 140 MHz
     - 15.466 mW
     - 11.425 mW
     - 86.20 mW
     - 70.04 mW
   * - clock-tree power, 115 MHz
     - 1.179 mW
     - 1.117 mW
     - 4.906 mW
     - 4.790 mW
   * - setup slack at 7.143 ns
     - +0.094 ns
     - +0.073 ns
     - +0.270 ns
     - +0.278 ns
   * - setup slack at 8.695 ns
     - +0.959 ns
     - +0.976 ns
     - +1.464 ns
     - +1.629 ns
   * - hold slack, fast corner
     - +0.067 ns
     - +0.067 ns
     - +0.063 ns
     - +0.044 ns
   * - static drop at the workload, 115 / 140 MHz
     - 0.057% / 0.071%
     - 0.073% / 0.089%
     - 0.387% / 0.504%
     - 0.368% / 0.447%
   * - cells, cell area
     - 14,781, 208,057 um2
     - 14,825, 208,709 um2
     - 18,719, 331,594 um2
     - 18,691, 330,179 um2
   * - die
     - 933,745 um2
     - 933,745 um2
     - 7,083,574 um2
     - 7,083,574 um2

The lane's setup at 7.143 ns is the port B read path into the collar's flops, 0.021 ns tighter than in
release 1.4. The top's hold slack is 0.019 ns lower, still above zero at every mode and corner.

The top's global route ended with 9 overflowing edges (release 1.4: none), which the detailed router
resolved with no marker; sign-off's routing check passes.

Two top runs side by side were killed by the memory limit while the stuck-at run, its simulation and two
physical LVS runs of the top shared the machine (the kernel's log: ``Out of memory: Killed process``,
6.6 GB resident); they were run again, the second after the first had passed its DRC, and the top's
LVS bad case was stopped to make room.

Clocks
------

Flat timing of both levels at the slow corner, ``func``: the lanes' clock pins 0.857 ns on average and
0.020 ns apart (1.4: 0.971 ns, 0.042 ns), each lane's own tree 1.071 ns (1.4: 1.029 ns; target 1.2 ns),
the top's registers 1.953 ns on average with a skew of 0.249 ns (1.4: 1.980 ns, 0.220 ns; target
0.30 ns), and each lane's registers 0.009 to 0.040 ns before the top's. 603 clock buffers and inverters
at the top (1.4: 591; target 700), 249 in the lane (1.4: 238). ``clock-balance`` passes at both clocks.

Idle power and lockstep
-----------------------

``make idle-power``: the lane 3.392 mW (1.4: 3.769 mW), the top's own cells 13.825 mW (13.859 mW), the
whole block 27.39 mW (28.94 mW); the method agrees with sign-off's workload figures to 0.000004%.
``make lockstep``: the lane (1,004,309 cycles) and the top (1,052,727 cycles) equal release 1.4 at every
output in every cycle, and both bad cases stop at a difference (the verification document, section
Lockstep against release 1.4).

Stuck-at patterns
-----------------

The pattern run on the first final netlists of this build missed the top's target::

   lanes   pins           400448    348592     32200      6364      6320       132       800      6028        12    98.44    95.09
   top     pins           120356     86864     18422      2070      7022      2438       209      3329         2    96.93    87.48
   ATPG FAIL: test coverage under target: top 96.93% < 97.0%

The top's RTL is that of release 1.4, but its layout was built again on the new lane views, and the repairs
put 82 more pin faults on hold and repair cells between the working-set SRAMs' observation taps and their
pins (ATPG-untestable 3,253 to 3,329, 60 of them on hold cells against 16). Those faults are seen only
through a macro, the weakness W8 of the design review, and the top's margin of about 27 faults (W5) did not
hold. A netlist trace of the top's ATPG-untestable repair cells (a one-off script, not kept) found 1,060
of their pin faults on buffers, inverters and hold cells whose outputs lead to a macro input.

The fix moves each tap after the last repair (``flow/observe_retap.tcl``, the test-mode note, section
Observation of the SRAM inputs), in two steps:

- Moving the taps straight onto the pins' nets (293 taps) gave 98.24% at the top, but sign-off's
  electrical check failed: 66 macro pins over their slew limit (``A_DIN[0]`` of the third working-set SRAM
  at 1.047 ns against 0.595 ns) and two nets over a fanout of 8, since the wires back to the trees hung on
  the small drivers of the pins' nets.
- A buffer beside each pin for its taps, at most 8 taps a buffer (263 buffers), keeps each pin's net to one
  more load. Sign-off's electrical and slack checks pass, and the routed layout has no DRC or antenna
  marker after the move.

::

   all     pins           521856    437870     50619      8434     13342      2570      1063      7941        17    98.40    93.61
   lanes   pins           400448    348592     32196      6364      6320       132       800      6028        16    98.44    95.09
   top     pins           121408     89278     18423      2070      7022      2438       263      1913         1    98.25    88.71
   ATPG PASS

2,948 patterns (2 chain test, 2,934 capture, 12 reset), 58.2 ms at 25 MHz; without port access 98.39%,
98.44% and 98.23%. ``make atpg-sim`` passes every pattern through the chains of the final netlists
(21,112,176 bits, 183 s at 4 slices), and the stuck pin ``_15050_`` A1 fails at 127 patterns, each among
the 157 that detect it.

Own checks and LVS
------------------

On the final layouts: ``scan-check``, ``scan-sim``, ``netlist-mbist``, ``netlist-xcheck``,
``check-spares``, ``check-regions``, ``check-floorplan-final``, ``check-topmetal2``,
``check-antenna-strict``, ``atpg``, ``atpg-bad``, ``atpg-prove``, ``atpg-sim``, ``lockstep``, ``flat-timing`` and ``clock-balance`` at
both clocks, ``check-supply`` and ``check-grid-current`` at 115 MHz pass. ``check-supply`` and ``check-grid-current`` at 140 MHz pass as well, and ``check-fill-timing`` at both
clocks (at 7.143 ns with the fill grounded the lane keeps +0.062 ns and the top +0.222 ns in the flow's
extraction). Not run on these layouts: ``check-handoff``; the ECO rows of ``runs/signoff.csv`` are
release 1.4's.

Physical LVS: the lane matches (12 min) and its bad case mismatches; the top matches (93 min, 2.5 GB).
The top's bad case was stopped for memory and not run on these layouts.

CI (``.ci/run`` with an empty home folder) passed on a clean clone of fef9924 in 453 s. Not run in this
build: the release run. The ECO drill ran on these layouts at the end of the session: the lane's ECO (4
endpoints changed, 1 new register, on spare cells in metal only) passed 30 checks with ``[frozen]`` and
failed only the record, whose ECO rows are still release 1.4's (11.435 mW against 15.47 mW), with setup
unchanged at +0.073 ns::

   SIGNOFF FAIL tbims_lane_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The top's ECO sign-off did not finish in the session. The ECO rows are to be renewed with ``make
eco-drill SIGNOFF_FLAGS=--record``.

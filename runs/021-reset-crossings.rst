Run 021: register-port reset crossings and the TAP's update edges
=================================================================

Three defects of the top's register front end and TAP, and a fourth case of the same cause, were mended in
one change of the RTL (commit 4432a61; the design review, rows C1 to C4):

- ``reg_rst_n`` cleared the request fields that the register block takes in its access cycle, so a write
  could land as a write of another setting. The fields now load only with the request and have no reset.
- A core-ready flag cleared asynchronously by ``rst_n`` fed the front end's completion decision, and the
  core's read data was cleared with it, so a core reset at the completing ``reg_clk`` edge could hang the
  port or acknowledge half-cleared data. The flag is gone, and the read data has no reset.
- ``MBIST_START`` and the instruction register updated on the rising edge of ``tck`` that leaves Update-DR
  and Update-IR. They now update on the falling edge in those states.
- The core reset clears the MBIST status that the TAP takes through its synchronizer. The TAP now keeps a
  copy that takes a value only once two synchronized samples agree.

The lane's RTL did not change. Both levels were built again from the start at 7.143 ns and 8 threads in
build ``b16`` and signed off at both clocks with ``--record``.

Tests before and after
----------------------

Zero-delay simulation clears every bit of a reset at once, so the first, second and fourth appear only with
a model of the reset's skew. ``make crossings`` (the verification document, section Reset skew) passes on the
mended RTL and ``make crossings-bad`` requires each model to fail on the RTL before it (commit 81e2eb2)::

   bad_register_reset: BENCH FAIL (12 errors), exit 1, 1 s
     ERROR at 20311.682 ns: register_reset tau_ratio_to_control: CONTROL reads 00000001, was 00000000
   bad_core_reset: BENCH FAIL (9 errors), exit 1, 0 s
     ERROR at 35051.402 ns: core_reset state_stays_wait: reg_ack stays high after reg_req fell for the read of 001c: the port hangs
   bad_tap_status: BENCH FAIL (2 errors), exit 1, 1 s
     ERROR at 411201.230 ns: tap_status fail_first_2_edges_ahead: MBIST_STATUS 01000000000000 mixes the status before the reset (01000000100000) and after it (00000000000000)

The top bench's run ``mbist`` now starts MBIST with ``tck`` parked low after the falling edge in
Update-DR and pulses ``trst_n`` 100 cycles later. On the RTL before the mend it fails in both simulators::

   ERROR at 7834.8 ns: MBIST_RESULT 00000000 after trst_n, with tck parked in Update-DR since the start
   ERROR at 111074.8 ns: MBIST_RESULT 00000000 after 12000 cycles with tck parked in Update-DR

The old bench's rule that ``reg_ack`` never rises during a core reset failed on the mended RTL (18 errors
in run ``resets``): a write that the core had taken before the reset was acknowledged at the first or
second ``reg_clk`` edge after ``rst_n`` fell. No design keeps that rule without taking the reset's
asynchronous edge into several flip-flops of ``reg_clk``, which is the defect, so the interface now gives
the three edges and the bench holds the design to them, and to the reset value for a write acknowledged
in them. The old check is relaxed by those three edges and by nothing else. A copy of the RTL whose
acknowledge is two flip-flops later fails the new limit at edge 4.

The lockstep check compares release 1.4 with the current RTL at every output; release 1.4 now runs with the
four mended files, which the script checks to differ from release 1.4's by the mend alone.

Sign-off
--------

SIGNOFF PASS at ``tbims_lane`` (29 checks), ``tbims_lane_140`` (29), ``tbims`` (30) and ``tbims_140`` (30),
each with its figures written to ``runs/signoff.csv``::

   SIGNOFF PASS tbims: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tbims_140: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's figures equal run 020's in every recorded row, so its rows in ``runs/signoff.csv`` did not
change. The top's:

.. list-table:: Run 020 against this run, top
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
   * - setup slack at 8.695 ns
     - +1.629 ns
     - +1.257 ns
   * - setup slack at 7.143 ns
     - +0.278 ns
     - +0.323 ns
   * - hold slack, fast corner
     - +0.044 ns
     - +0.056 ns
   * - power at the workload, 115 / 140 MHz (whole block)
     - 57.74 / 70.04 mW
     - 57.94 / 70.29 mW
   * - clock-tree power, 115 MHz
     - 4.790 mW
     - 4.964 mW
   * - placed cells, cell area
     - 18,691, 330,179 um2
     - 18,350, 330,803 um2
   * - wire length
     - 2,651,060 um
     - 2,499,191 um
   * - global route overflow after the last iteration
     - 9 edges
     - 1 edge
   * - observation taps moved, buffers
     - 293, 263
     - 318, 269

The worst setup path at 8.695 ns is now a scan path timed in ``func`` (the lockup latch
``scan_lockup_8_lane`` into lane 2's ``scan_in[0]``, a half-cycle path), at +1.257 ns; the stitching
follows placement, which moved with the front end's flops. The core paths keep their margin: the flow's
own timing at 7.143 ns gives +0.302 ns at the slow corner in ``func`` (run 020: +0.278 ns in sign-off).

Clocks
------

Flat timing at the slow corner, ``func``: the lanes' clock pins 0.906 ns on average and 0.068 ns apart
(run 020: 0.857 ns, 0.020 ns; target 1.5 ns, 0.10 ns), each lane's own tree 1.074 ns (target 1.2 ns), the
top's registers 2.018 ns on average with a skew of 0.239 ns (target 0.30 ns), each lane's registers
-0.064 to +0.030 ns from the top's in every mode and corner. 587 clock buffers and inverters at the top
(run 020: 603; target 700).

Own checks and LVS
------------------

On the final layouts: ``scan-check`` (chains 488 to 490,
57 lockup latches), ``scan-sim``, ``netlist-mbist``, ``netlist-xcheck``, ``check-topmetal2``,
``check-spares``, ``check-regions``, ``check-floorplan-final``, ``check-antenna-strict``, ``lockstep``
(lane 1,004,309 and top 1,024,806 cycles, no difference, the three bad cases stop), ``atpg``,
``atpg-bad``, ``atpg-prove`` and ``atpg-sim`` pass, and at 115 MHz ``flat-timing``, ``clock-balance``,
``check-supply``, ``check-grid-current``, ``check-fill-timing`` and ``check-handoff``, then ``crossings``
and ``crossings-bad``. At 140 MHz ``flat-timing``, ``clock-balance``, ``check-supply``,
``check-fill-timing`` and ``check-handoff`` pass, and ``check-grid-current`` fails (below).

Stuck-at patterns::

   level   universe       faults        DT        DC        UT        UU        UB        UR        AU        ND    test%   fault%
   all     pins           520332    435697     50471      8525     13330      3339      1114      7842        14    98.41    93.43
   lanes   pins           400448    348592     32204      6364      6320       132       800      6028         8    98.44    95.09
   top     pins           119884     87105     18267      2161      7010      3207       314      1814         6    98.30    87.89

2,836 patterns (2 chain test, 2,823 capture, 11 reset), 55.9 ms at 25 MHz; without port access 98.41%,
98.44% and 98.28%. ``atpg-sim`` passes every pattern through the chains of the final netlists
(20,304,460 bits in 16 slices), and the bad case's stuck pin ``_14765_`` A fails at 91 patterns.

Supply at 115 MHz: the drop at the lanes' pins, the top's and a lane's added, is 0.264% (VDD) and 0.274%
(VSS) against 1.6%; the taps carry 8.75 to 11.07 mA at 1.25 times the workload's power. The highest ratio
of current to the kit's limit is 0.966, on a short Metal1 piece of VSS in the south channel under lane 2
(3965.1 to 3965.5 um, y 15.12 um), where run 020 had 0.40 at most. At 140 MHz the same piece and one at
x 4113.0 um exceed the limit::

   Metal1       0.5886 mA/um   ratio 1.178  kit 1  VSS (3965.115, 15.120) to (3965.455, 15.120) on a wire, 0.44 um, limit 0.500 mA/um
   miss: Metal1 over its limit, 2 in all, worst VSS (3965.115, 15.120) to (3965.455, 15.120) on a wire, 0.44 um, limit 0.500 mA/um; VSS (4112.955, 15.120) to (4113.295, 15.120) on a wire, 0.44 um, limit 0.500 mA/um
   grid current: FAIL

Each piece lies on the follow-pin rail at y 15.12 um, 12.6 um and 9.3 um east of a Metal1 to TopMetal1
stack, where the cells above and below the rail (two decap cells, a filler and an input buffer of lane 2's
event pins, ``input1650`` and ``input1659``) all end at the same x. None of them draws more than 1 uW. In
the solver's network (written with ``write_pg_spice`` in /tmp, not kept) each cell's pin is one node joined
to the rail by 1 mOhm links, which carry a current that runs along the rail past the cell; the check reads
only the rail's own pieces, so such a current shows in full only where the cells of both rows break at one
x (about 0.02 mA shows in other gaps nearby). A lower figure in another layout, such as run 020's 0.40,
therefore does not show a lower current in the rail. Sign-off's analysis, run again in /tmp with the power
of all but one group of cells set to zero, gives at the first piece:

.. list-table::
   :header-rows: 1

   * - Cells with power
     - Power
     - Current in the piece
   * - all (sign-off)
     - 57.94 mW
     - 0.170 mA
   * - all but lane 2
     - 48.54 mW
     - 0.159 mA
   * - the four lanes
     - 37.61 mW
     - 0.009 mA
   * - the four working-set SRAMs
     - 4.46 mW
     - 0.004 mA
   * - the top's cells in the south channel (y under 90 um)
     - 3.52 mW
     - 0.178 mA
   * - of those, the 239 between x 3,900 and 4,200 um
     - 0.60 mW
     - 0.069 mA
   * - of those, the other 1,712
     - 2.92 mW
     - 0.109 mA
   * - the top's other cells
     - 12.24 mW
     - 0.013 mA

So the current comes from the south channel's own cells, gathered from along the channel. The rail there
meets the upper grid only at stacks to the TopMetal1 stubs every 75.6 um (at x 3,952.5 and 4,028.1 um
around the first piece), with four via levels of 4 Ohm and one of 2 Ohm in the solver's network, and the
stubs join TopMetal2 straps at y 19.56 and 67.56 um. Halving every via's resistance in the analysis raises
the current in the piece to 0.215 mA, and quartering it to 0.247 mA, so the rail does not merely share a
current that the stacks resist: it carries a current between stacks at different potentials. Why the
stacks differ enough for that was not found. No fix was tried in this run; one changes the top's power
grid in the south channel and needs its own run. The item stands in ``signoff/pending``.

Physical LVS: the lane matches (18 min, 1.0 GB) and its bad case mismatches; the top matches (78 min,
2.5 GB), and its bad case (two gates' outputs swapped in the netlist) mismatches (90 min).

``make idle-power``: the whole block 27.54 mW at 115 MHz with the clock running and the block idle (run
020: 27.39 mW), the top's own cells 13.97 mW, the lane 3.392 mW, with the method within 0.000004% of
sign-off's workload figures.

``make eco-drill SIGNOFF_FLAGS=--record`` on these layouts built and routed the lane's change, then
stopped at the top's: its patch (a new IDCODE version, which changes the next state of two bits of the
TAP's data register, ``u_tap.dr[28]`` and ``u_tap.dr[29]``) cannot be placed, since every net that gives
one of the cone's inputs already has 8 loads::

   eco patch: every net that gives cone input in2 (_01291_, net6532) already has 8 loads

The drill is not part of this layout; it runs at commit 81e2eb2 on run 020's layouts, and its ECO rows in
``runs/signoff.csv`` are still release 1.4's. Not run in this build: the release run (``make release`` in a
clean clone with ``--release``) and the power breakdown.

CI (``.ci/run`` with an empty home folder) passed on clean clones of b37f236 in 504 s and of 7d936d6 in
517 s.

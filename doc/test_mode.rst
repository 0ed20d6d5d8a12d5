Test modes
==========

Thunderbird-IMS is tested through 16 scan chains and through MBIST. Every register of the top and of the
four lanes is a scan flop, except the TAP's, which hold the test controls, and the spare cells' flops,
which are tied and unclocked until a metal fix uses them. Each chain starts at a
``scan_in`` pin on the west edge, passes through a share of the top's registers and one segment of one
lane, and returns to its ``scan_out`` pin on the west edge. MBIST runs March C- on all 12 SRAMs in
functional mode and is started and read through the TAP.

Modes
-----

Two pins select the mode. The tester holds every pin in the table for the whole mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``, ``reg_rst_n``
     - ``trst_n``
     - ``tck``
     - ``clk``, ``reg_clk``
   * - Functional
     - 0
     - 0
     - as in use
     - as in use
     - 20 MHz or stopped
     - 115 MHz and 25 MHz, asynchronous to each other and to ``tck``
   * - Scan shift
     - 1
     - 1
     - 1
     - 0
     - 0
     - one tester clock of 40 ns (25 MHz) on both pins, high from 0 to 20 ns of each cycle
   * - Scan capture
     - 1
     - 0
     - 1
     - 0
     - 0
     - one pulse of the shift waveform on both pins
   * - MBIST
     - 0
     - 0
     - 1
     - as the TAP sequence needs
     - 20 MHz, 50% duty cycle
     - ``clk`` 115 MHz, ``reg_clk`` 25 MHz if the register port is read, else stopped

``scan_en`` selects the scan input of every scan flop and opens every clock gate through its test input.
``trst_n`` stays low in both scan modes, so the TAP, which is not scanned, stays in Test-Logic-Reset and
its MBIST request stays low. The event inputs, ``out_ready``, the register port inputs, ``tms`` and
``tdi`` do not affect shifting and may be held at 0. In capture they feed the captured logic, so a pattern
sets them.

Scan chains
-----------

Chain 4i + j runs from ``scan_in[4i+j]`` through its share of the top's registers, through segment j of
lane i (``u_lane0`` to ``u_lane3``, west to east) and through a flop beside its ``scan_out`` pin. The
top holds 2,686 scan flops, the 48 observation flops of the working-set SRAMs among them, cut into 16
shares of 167 or 168. The shares are cut from the flops taken
clock branch by clock branch, the branches from west to east by their mean place and the flops from west
to east within a branch, and handed to the chains from west to east by their mean place, so each chain's
share lies near the way to its lane. The core clock's branches are its taps, one for each stretch of the
strip (the floorplan document, section Clock trees), and its clock gates. Within a share the flops are
ordered by branch, the core clock's branches first and largest first, then the register port's, and
within a branch each flop is followed by the nearest flop not yet taken, starting from the ``scan_in``
pin. A chain therefore never begins on the register port's flops, whose input would be a
crossing from the core clock in the functional modes. The lane, hardened once, holds 1,282 scan flops,
its 8 observation flops among them, in four segments of 321, 321, 320 and 320, ordered the same way from its ``scan_in`` pins. The chains are stitched
by ``flow/scan_stitch.tcl`` after global placement at each level.

The chains of the final layouts, as the scan chain definition of run 020 gives them:

=====  ===============  ================  ====  =======  =========  ==========  ======  ==============
Chain  Input            Output            Lane  Segment  Top flops  Lane flops  Length  Lockup latches
=====  ===============  ================  ====  =======  =========  ==========  ======  ==============
0      ``scan_in[0]``   ``scan_out[0]``   0     0        169        321         490     3
1      ``scan_in[1]``   ``scan_out[1]``   0     1        169        321         490     4
2      ``scan_in[2]``   ``scan_out[2]``   0     2        169        320         489     5
3      ``scan_in[3]``   ``scan_out[3]``   0     3        169        320         489     6
4      ``scan_in[4]``   ``scan_out[4]``   1     0        169        321         490     4
5      ``scan_in[5]``   ``scan_out[5]``   1     1        169        321         490     2
6      ``scan_in[6]``   ``scan_out[6]``   1     2        169        320         489     3
7      ``scan_in[7]``   ``scan_out[7]``   1     3        169        320         489     3
8      ``scan_in[8]``   ``scan_out[8]``   2     0        169        321         490     2
9      ``scan_in[9]``   ``scan_out[9]``   2     1        169        321         490     2
10     ``scan_in[10]``  ``scan_out[10]``  2     2        169        320         489     3
11     ``scan_in[11]``  ``scan_out[11]``  2     3        169        320         489     4
12     ``scan_in[12]``  ``scan_out[12]``  3     0        169        321         490     2
13     ``scan_in[13]``  ``scan_out[13]``  3     1        169        321         490     5
14     ``scan_in[14]``  ``scan_out[14]``  3     2        168        320         488     5
15     ``scan_in[15]``  ``scan_out[15]``  3     3        168        320         488     5
=====  ===============  ================  ====  =======  =========  ==========  ======  ==============

The top flops include the flop at the ``scan_out`` pin. The lengths lie between 488 and 490 flops, 0.4%
apart, against the 3% allowed. The scan chain definition lists every chain in full and is the reference
for the current layout.

Lockup latches and port flops
-----------------------------

A lockup latch (``sg13g2_dllrq_1``, transparent while its clock is low, ``RESET_B`` tied high) stands
wherever a chain passes from one clock or clock branch to another. The branches are each tap of the
core clock's trunk, ``reg_clk``, each clock gate's output and each lane's own tree. The latch is clocked
by the branch that launches into it, so the next flop sees the old value until the launching clock
falls, however late its own clock arrives. The top has 34 latches: one before each lane's ``scan_in``
pin, placed beside the chain's last flop of the top so that its clock stays on that flop's tap, and 18 at
branch changes within the shares. Each lane has six: one closing each segment on the lane's core tap at
the ``scan_out`` pin, one where a segment passes from the corrector's gated branch to the core tap, and one
where a segment leaves the branch of the collar's port B read gate.
The scan chain definition names each branch by its root pin, then ``:`` and the tap, or ``>`` and the
clock gate.

A lane's closing latch opens on the falling edge, which leaves too little of the period for the wire
back across the block within the 20 ns budget of ``scan_out``. Each chain therefore ends in a flop on
``clk`` (``scan_out_flop_N``, ``sg13g2_dfrbpq_1``, reset tied high) beside its pin, which adds one flop to
every chain. No chain passes a synchronizer's first stage into a lockup latch or ends on one.

Resets in test mode
-------------------

With ``test_mode`` high every asynchronous reset is taken from its pin directly, around its synchronizer.
Asserting ``rst_n`` clears at once every register of the ``clk`` domain that has a reset, in the top and
in the lanes, ``reg_rst_n`` clears the register-port front end, and ``trst_n`` the TAP. The datapath
registers that have no reset (their reset pin is tied high), the SRAM observation flops, the lockup latches
and the port flops keep their values. SRAM contents are not changed. A reset pulse before the first load
gives a known state in the registers that have a reset. ``rst_n`` and ``reg_rst_n`` must stay high while a
pattern is shifted and during a capture pulse, or the chains lose their contents. The reset patterns
(section Stuck-at patterns) pulse them low between load and unload, with the clocks stopped.

Shift and capture timing
------------------------

The shift clock is 25 MHz. ``clk`` and ``reg_clk`` take the same waveform, high for the first half of
each 40 ns cycle. Times in the table count from the rising edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Timing
   * - ``scan_in``
     - Driven no later than 20 ns after the rising edge and held to the next one
   * - ``scan_out``
     - Valid no later than 20 ns after the rising edge and held to the next one; strobed between 20 ns
       and the next rising edge
   * - ``scan_en``
     - Changed only with the clocks stopped, at least one period before the next edge, because it is
       held by case analysis in both scan modes and its own spread is not timed

Loading a chain takes as many rising edges as it has flops. After the last load edge the chain's last
flop drives ``scan_out``, so the first bit of the unload is strobed before the first shift edge. Bit 1 is
the flop next to ``scan_in``, and the first value shifted in ends in the last bit. Lockup latches add no
cycle.

A pattern runs as follows, the unload of each pattern overlapping the load of the next:

.. list-table::
   :header-rows: 1

   * - Step
     - ``scan_en``
     - Clock periods
   * - Load the pattern and unload the previous response, 490 shift edges (the longest chain)
     - 1
     - 485
   * - Stop the clocks, lower ``scan_en``
     - 1 to 0
     - 1
   * - Capture, one pulse of ``clk`` and ``reg_clk``
     - 0
     - 1
   * - Stop the clocks, raise ``scan_en``
     - 0 to 1
     - 1

Each pattern therefore takes 493 periods, 19.72 us at 25 MHz, and the unload of the last one another
490 periods (19.6 us). Chains shorter than 490 flops are padded at their ``scan_in`` end. Both scan modes
are timed at the slow and fast corners with their own constraints, so capture is a slow-speed test of
the functional paths at the 40 ns period and not an at-speed test.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and is clocked by ``tck``. ``tms`` and
``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling edge and is low
outside the Shift states. ``trst_n`` low, or five cycles of ``tck`` with ``tms`` high, resets it to
Test-Logic-Reset with IDCODE selected.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 4'b0001
     - 32 bits, 0x1B1D5001: version 1, part number 0xB1D5, manufacturer field 0 with bit 0 set
   * - ``MBIST_START``
     - 4'b1000
     - 1 bit, captures 0. A 1 starts MBIST from the falling edge of ``tck`` in Update-DR.
   * - ``MBIST_STATUS``
     - 4'b1001
     - 14 bits, captured at Capture-DR, four to five ``tck`` periods behind the controller: [11:0] fail bits, [12] DONE, [13] BUSY
   * - ``BYPASS``
     - 4'b1111 and every other code
     - 1 bit

The instruction register captures 4'b0001, and a new instruction takes effect on the falling edge of ``tck`` in Update-IR. The manufacturer field is left at 0 for the chip to assign.

MBIST through the TAP
---------------------

MBIST runs in functional mode, with ``test_mode`` and ``scan_en`` low, ``rst_n`` released and ``clk`` at
115 MHz. It tests the 12 SRAMs in parallel with March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0), solid backgrounds, through port A and then port B of each two-port bank and through the
single port of each working-set SRAM.

.. list-table::
   :header-rows: 1

   * - Step
     - TAP sequence
     - Cycles
   * - Reset the TAP
     - ``trst_n`` pulse of 250 ns, or five ``tck`` with ``tms`` high, then one with ``tms`` low
     - 6 ``tck``
   * - Select ``MBIST_START``
     - IR scan of 4'b1000 from Run-Test/Idle back to Run-Test/Idle
     - 10 ``tck``
   * - Start
     - DR scan of one bit, 1; MBIST starts from the falling edge of ``tck`` in Update-DR, where ``tck`` may stop
     - 6 ``tck``
   * - Wait
     - ``tck`` may run or stop; the run takes about 10,300 ``clk`` cycles when the block is idle
     - about 90 us
   * - Select ``MBIST_STATUS`` and read it
     - IR scan of 4'b1001, then a DR scan of 14 bits
     - 29 ``tck``

The run takes 5,120 ``clk`` cycles for each port (512 addresses, ten operations each), two ports in turn,
and about 40 cycles to drain, enter and settle. If acquisition is running, MBIST first stops it and
waits until every finished frame has been sent, which takes up to a few frames' time with ``out_ready``
high. With the TAP at 20 MHz the sequence takes about 92 us. A status read before DONE shows BUSY and
can be repeated. The fail bits hold until the next start or a core reset.

.. list-table:: Fail bits of ``MBIST_STATUS`` (and ``MBIST_RESULT`` on the register port)
   :header-rows: 1

   * - Bit
     - Macro
     - Instance in the final netlists
     - Ports tested
   * - 2i (i = 0 to 3)
     - Bank 0 of lane i, ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_laneI`` / ``u_bank0.u_macro``
     - A, then B
   * - 2i + 1
     - Bank 1 of lane i, ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_laneI`` / ``u_bank1.u_macro``
     - A, then B
   * - 8 + k (k = 0 to 3)
     - Working-set SRAM k, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_datapath.g_ws[k].u_sram.u_macro``
     - the single port

A fail bit names its macro, not the port or the address: a fault seen through either port of a bank sets
the same bit. After MBIST the lanes clear both banks again, which takes about 520 ``clk`` cycles, and
``STATUS.LANES_READY`` then rises. ``CONTROL.RUN`` stays 0, and acquisition restarts only on a register
write of ``CONTROL.RUN`` once ``LANES_READY`` is high. The working-set SRAMs keep the last pattern until
the next frame overwrites them, which the datapath does before it reads them. The register settings are
kept.

Scan chain definition
---------------------

``make scan-def`` writes the definition to ``build/handoff/tbims.scandef``, and ``make handoff`` adds the
lane's beside it. It is traced from the latest
database of each level (placed, after the clock tree, routed or final), so it describes exactly the
connections in the layout, and it names the databases it was traced from. It is plain text, one
statement a line, and lines that begin with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``design tbims``
     - The level
   * - ``chains 16``
     - Number of chains
   * - ``shift_clocks clk reg_clk``
     - Pins that take the shift clock
   * - ``shift_period_ns 40``
     - Shift clock period
   * - ``hold MODE PIN=VALUE ...``
     - Pins held through the mode (``shift``, ``capture``)
   * - ``chain N in PIN out PIN flops L latches K inverted 0``
     - Start of chain N: its pins, its length in flops, its lockup latches, and whether it inverts
   * - ``BIT KIND INSTANCE CELL BRANCH``
     - One element, in order from ``scan_in``: the bit number of a flop (``-`` for a latch), ``flop`` or
       ``latch``, the instance with the lane's instance before a ``/``, the cell, and the clock branch
       (its root pin, then ``:`` and the clock tap, or ``>`` and the clock gate)
   * - ``end N``
     - End of chain N

The lane's own definition, ``build/scan/tbims_lane.scandef``, has the same form with four chains.

Checks
------

``make scan-check`` holds both definitions to the chain rules: 16 chains at the top whose lengths lie
within 3% of each other, four lane segments that differ by one flop at most, each chain from its own
``scan_in`` to its own ``scan_out`` through segment j of lane i, a lockup latch at every change of clock
or branch, clocked by the launching branch, each segment closed by a latch on the lane clock, no
synchronizer's first stage in front of a latch, and no TAP register. It must also reject
``tests/cases/scan_unbalanced.scandef``, in which one chain is two flops longer (22%) through a lane
segment two flops longer than the others.

``make scan-sim`` shifts 256 random bits beyond the chain length through every chain and compares each
``scan_out`` with its ``scan_in`` delayed by the chain's length from the definition
(``tests/scan/scan_shift_check.sv``). It runs on the final netlists once they exist, else on netlists
written from the same databases as the definition. ``LANE_NETLIST`` and ``TOP_NETLIST`` name others.
The timed runs annotate both levels with the shift mode's delays at each corner and pass only when the
simulator reports no timing-check violation. Every SRAM is checked against its own setup and hold at the
corner, which the SDF must carry, because the SRAM models hold every input to a built-in 1 ns without
them. A copy of the top's netlist with one scan input of chain 5 tied low must fail, and so must a fast
run in which the clock of ``u_datapath.g_ws[0]``'s SRAM arrives 1 ns late.

.. list-table:: Shift simulation of the final databases of both levels (run 017)
   :header-rows: 1

   * - Run
     - Netlists
     - Delays
     - Result
   * - ``lane``
     - Lane
     - None
     - 4 chains pass, 1,024 bits compared
   * - ``top``
     - Top with four lanes
     - None
     - 16 chains pass, 4,098 bits compared
   * - ``top_slow``
     - Top with four lanes
     - Slow corner, extracted
     - 16 chains pass, no timing-check violation
   * - ``top_fast``
     - Top with four lanes
     - Fast corner, extracted
     - 16 chains pass, no timing-check violation
   * - ``late``
     - Top with four lanes
     - Fast corner, the clock of ``u_datapath.g_ws[0]``'s SRAM 1 ns later
     - 16 chains pass, fails on 1,267 hold violations at that SRAM, as required
   * - ``broken``
     - Top, chain 5 bit 80 tied low
     - None
     - Fails on chain 5 only, as required

The timed runs start only once both levels have their clock trees, since the clock nets of a placed
netlist are not buffered yet. On the layout of run 003 the closest SRAM input in simulation met hold by
0.21 ns at the fast corner (``A_DIN[42]`` of ``u_datapath.g_ws[0]``) and by 0.41 ns at the slow corner,
where timing analysis, with its uncertainty and early delays, gave the SRAM inputs at least 0.06 ns and
0.12 ns of hold slack.

``make netlist-mbist`` runs MBIST through the TAP on the final netlists of both levels
(``tests/netlist/tbims_netlist_mbist_tb.sv``): after the three resets it reads the IDCODE, waits for
``STATUS.LANES_READY``, loads ``MBIST_START``, shifts in a 1 and reads ``MBIST_STATUS`` every 1,500
``clk`` cycles until DONE, and then checks the fail bits and ``MBIST_RESULT``. The runs without delays
use the kit's SRAM models with a stuck-at fault injected where a run names one.

.. list-table:: MBIST on the final netlists (run 017)
   :header-rows: 1

   * - Run
     - Fault
     - Result
   * - ``clean``
     - None
     - Passes: DONE, no fail bit, seen at the status read after 11,672 cycles
   * - ``lane2_bank1``
     - Bank 1 of lane 2, word 0x0A5 bit 17 stuck at 0
     - Passes: fail bit 5 alone
   * - ``workset2``
     - Working-set SRAM 2, word 0x13C bit 40 stuck at 1
     - Passes: fail bit 10 alone
   * - ``lane2_bank1_as_clean``
     - As ``lane2_bank1``, expecting no fail bit
     - Fails, as required

Stuck-at patterns
-----------------

``make atpg`` writes stuck-at patterns for the 16 chains from the final netlists of the top and the lane,
with the lane's netlist placed four times, and reports their fault coverage. ``make atpg-sim`` then
simulates every pattern on the same netlists. The patterns are handed over as STIL (``tbims.stil``) with
the coverage report (``tbims_atpg.txt``). The program ``dft/atpg.py`` builds the test model and grades
patterns with the project's own fault simulator (``dft/faultsim.c``). Patterns for the faults that random
patterns leave come from quaigh, run on the fan-in cones of those faults (see ``tools/README.rst``). Every
fault still undetected then goes to a SAT miter of the model's good and faulty copies, solved by z3
(``dft/prove.py``). A miter that is unsatisfiable with the macros' outputs and the flops off the chains
left free proves the fault redundant. Otherwise the miter with those sources at 0 gives a pattern, which the
fault simulator replays before it counts. A fault that only some value of an unknown source can show is
ATPG-untestable. A fault that only the chain test can reach, and that it misses, is redundant when no
shift cycle, from any state, can change a flop's next state or a scan output under it. Each run first gives
the prover 16 faults that capture patterns detect, and stops unless every one comes back satisfiable, and
``make atpg-prove`` asks it for the first detected and the first redundant fault of the table, which must
come back satisfiable and unsatisfiable.

Test model
~~~~~~~~~~

The model is the block as the tester sees it in one capture, with ``scan_en`` low, ``test_mode`` high and
``trst_n`` low. Each cell takes its function from the kit's Liberty.

- Every flop of the chains, the port flops included, is a pseudo input (the value loaded) and a pseudo
  output (the value captured). A flop whose clock gate is closed keeps its value. The gate opens on its
  enable or its test input, as the kit's gate cell latches them while the clock is low.
- A lockup latch is transparent. It only passes a flop's value to the next scan input, which capture does
  not select.
- The macros' outputs are unknown in capture. The 768 flops at the macro outputs are loaded but never
  compared, the macros' inputs are not observed, and no fault counts as detected through a macro.
- The functional inputs are set by the pattern and the functional outputs are strobed before the capture
  pulse. ``scan_in`` carries the last bit of the load, the value of each chain's first flop.
- The TAP's flops are held in reset by ``trst_n``, and the spare cells' flops drive nothing.
- A reset pattern pulses ``rst_n`` and ``reg_rst_n`` low with the clocks stopped, so that the flops that
  take a reset are seen to clear. Its outputs are not strobed.
- The chain test shifts a load that alternates along each chain, then a random load that unloads the
  first. It is simulated cycle by cycle in shift mode from an all-0 and an all-1 start, for the faults that
  only shifting can show.

The fault universe is stuck-at 0 and 1 at every pin of every cell of the final netlists: 520,532 pin faults
(the lanes 399,072, the top 121,460), 374,391 after collapsing equivalent faults (a net with a single reader,
and the controlling value of a gate). Faults are classed as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - DT
     - Detected by a capture or reset pattern, by simulation of the pattern on the model
   * - DC
     - Detected by the chain test: simulated in shift mode, or a clock pin or clock buffer below which a
       chain flop stops shifting, or a lockup latch held closed
   * - UT
     - Untestable: stuck at the value that a tie cell gives the pin
   * - UU
     - Untestable: unused (a spare cell, an unconnected pin, logic that reaches no observed point)
   * - UB
     - Untestable: blocked or held by a constant of the test mode (``test_mode``, ``scan_en``,
       ``trst_n``), such as the TAP held in reset and the functional side of the reset bypass muxes
   * - UR
     - Untestable: proven redundant, by an unsatisfiable miter over the fan-in of every observed point that
       the fault reaches, with every unknown source free
   * - AU
     - ATPG-untestable: seen only through a macro, detected only through an unknown value (a macro output or
       a flop off the chains), a lockup latch held open (no logic effect), or the clock of a macro alone
   * - ND
     - Not detected

Test coverage is (DT + DC) / (all - UT - UU - UB - UR), with the ATPG-untestable faults in the denominator.
Fault coverage is (DT + DC) / all.

Coverage
~~~~~~~~

The release's final netlists, with the SRAM inputs observed (below), give these figures (run 020, on the
layouts with the top's observation taps moved to the macro pins). The lanes count their four instances together and the top its own cells.

.. list-table:: Stuck-at coverage of the final netlists, functional ports set and strobed
   :header-rows: 1

   * - Level
     - Universe
     - Faults
     - DT
     - DC
     - UT
     - UU
     - UB
     - UR
     - AU
     - ND
     - Test coverage
     - Fault coverage
   * - Whole block
     - pins
     - 521,856
     - 437,870
     - 50,619
     - 8,434
     - 13,342
     - 2,570
     - 1,063
     - 7,941
     - 17
     - 98.40%
     - 93.61%
   * - Whole block
     - collapsed
     - 374,591
     - 296,711
     - 47,968
     - 8,285
     - 13,088
     - 1,686
     - 1,025
     - 5,811
     - 17
     - 98.34%
     - 92.01%
   * - Lanes
     - pins
     - 400,448
     - 348,592
     - 32,196
     - 6,364
     - 6,320
     - 132
     - 800
     - 6,028
     - 16
     - 98.44%
     - 95.09%
   * - Lanes
     - collapsed
     - 288,880
     - 240,308
     - 31,048
     - 6,256
     - 6,120
     - 120
     - 796
     - 4,216
     - 16
     - 98.46%
     - 93.93%
   * - Top
     - pins
     - 121,408
     - 89,278
     - 18,423
     - 2,070
     - 7,022
     - 2,438
     - 263
     - 1,913
     - 1
     - 98.25%
     - 88.71%
   * - Top
     - collapsed
     - 85,711
     - 56,403
     - 16,920
     - 2,029
     - 6,968
     - 1,566
     - 229
     - 1,595
     - 1
     - 97.87%
     - 85.55%

.. list-table:: Stuck-at coverage without port access (functional inputs held at 0, outputs not strobed)
   :header-rows: 1

   * - Level
     - Universe
     - Test coverage
     - Fault coverage
     - Untestable (UT, UU, UB, UR)
     - ATPG-untestable
   * - Whole block
     - pins
     - 98.39%
     - 93.37%
     - 26,663
     - 7,938
   * - Whole block
     - collapsed
     - 98.34%
     - 91.90%
     - 24,511
     - 5,809
   * - Lanes
     - pins
     - 98.44%
     - 95.09%
     - 13,616
     - 6,028
   * - Top
     - pins
     - 98.23%
     - 87.68%
     - 13,047
     - 1,910

Without port access the block loses little, since its functional ports meet flops at once: the logic
between the inputs and their pin flops is held by the constant inputs (UB), and what the outputs show is
mostly also captured in flops. The top's pin faults give 98.23% there (97.86% collapsed).

What stays uncovered, in collapsed faults: 5,637 seen only through a macro (the D pins and scan enables of
the 768 flops at the macro outputs, the tie cells at the constant macro pins, the banks' BIST pins, and in
the lanes the last inverters or buffers into macro pins that synthesis or placement put after a tree's
tap), 110 clock buffers that drive only macros, 57 lockup latch clocks stuck with the latch open, which
changes no logic, 7 faults that only an unknown value can show (the reset pins of two TAP flops stuck at 1
among them), and 17 scan enables stuck at 0 that the chain test misses, though some shift cycle shows
each. The untestable classes hold the spare cells (UU), the tie cells at their tied value (UT), the TAP
and its clock, held in reset by ``trst_n`` (UB), the functional side of the reset bypass and other logic
held by ``test_mode`` (UB), and 1,025 faults that the prover shows redundant (UR). With its taps moved to
the macro pins the top clears its 97% by about 1,370 pin faults (98.25%); the lanes keep theirs where
synthesis left them (98.44%).

Patterns
~~~~~~~~

The set holds 2,948 patterns: the chain test's two loads, 2,934 capture patterns and 12 reset patterns,
kept from 47,203 generated by reverse-order fault simulation in four passes of alternate order. Each pattern takes
493 periods and the last unload another 490, so the set takes 1,453,854 periods, 58.2 ms at 25 MHz. The
STIL file (``tbims.stil``) declares the 16 chains as scan structures, the waveform table of the 40 ns
cycle (inputs change at 0 ns, outputs are strobed at 15 ns, ``clk`` and ``reg_clk`` rise at 20 ns and
fall at the start of the next cycle), and the procedures ``load_unload``, ``capture``,
``capture_reset`` and ``no_capture``. Every pattern calls ``load_unload`` with its load and the previous
pattern's expected unload (``X`` where a bit is not compared), then one of the others. A ``test_setup``
macro sets the held pins first.

Proof by simulation
~~~~~~~~~~~~~~~~~~~

``make atpg-sim`` runs every pattern through the 16 chains of the final netlists, the top with four lanes,
in the gate-level simulator without delays (``tests/atpg/atpg_pattern_tb.sv``), 16 slices of consecutive
patterns as separate runs side by side. A slice shifts its patterns in, captures, shifts them out and
compares every bit that the patterns do not mask. The first load of a slice is not compared, since the
state before it is unknown, but its patterns' responses are. A netlist of the top with one input pin of a
gate stuck (``tests/atpg/stuck_pin.py``), chosen among the detected faults of the coverage run, must
then fail, and only at patterns that the fault simulation of the set names for that fault
(``dft/bad_case.py``).

.. list-table:: Simulation of the patterns on the final netlists (``make atpg-sim``, 16 slices)
   :header-rows: 1

   * - Run
     - Netlists
     - Result
   * - Every pattern
     - Top with four lanes
     - 16 of 16 slices pass, 2,948 patterns, 21,112,176 bits compared; 183 s at 4 slices at once (run 020)
   * - Stuck pin
     - Top with pin A1 of ``_15050_`` (an A22OI on read data of the second working-set SRAM) stuck at 0,
       which 157 patterns detect, the first 13
     - Fails in all 16 slices, at 127 patterns, the first 13, each among the 157

Observation of the SRAM inputs
------------------------------

The stuck-at coverage of the release 1.3 netlists (run 016) was 96.4% of the testable pin faults of the
whole block, 97.2% in the lanes and 93.3% at the top, against the targets of 98%, 97% and 97%. The faults
that held it down were ATPG-untestable: 17,473 pin faults, of which 10,950 collapsed faults are seen only at
the inputs of the SRAMs, which no pattern observes. Their cones are the address and data logic of the banks
(write data and addresses from the accumulator, read addresses from the sequencer) and of the working-set
SRAMs (the arbiter's address and data muxes), and the BIST address and strobes.

.. list-table:: ATPG-untestable pin faults seen only at SRAM inputs, by the pins that they reach (run 016)
   :header-rows: 1

   * - Pins reached
     - Lanes (four)
     - Top
   * - ``A_DIN``, ``B_DIN`` (functional data)
     - 3,104
     - 3,648
   * - ``A_ADDR``, ``B_ADDR`` (functional address)
     - 2,952
     - 1,058
   * - functional strobes, or several of the above
     - 544
     - 136
   * - ``*_BIST_ADDR``, ``*_BIST_DIN``, BIST strobes
     - 1,344
     - 600
   * - ``*_BM``, ``*_BIST_BM`` (tie cells)
     - 1,024
     - 512
   * - D pin of a flop at a macro output
     - 1,024
     - 512

Each SRAM wrapper therefore observes its macro's driven inputs in test mode. The bank wrapper XORs the
52 functional inputs of its macro (both strobes, both addresses and the 32 write data bits) into 4
observation flops, input k into flop k mod 4, so that adjacent bits of a bus fall into different flops.
The working-set wrapper XORs 90 inputs (strobes, address, 64 data bits, and the BIST enable, strobes,
address and one data bit) into 12 flops. The collar repeats one BIST data bit over the word, so that bit
is taken once: an XOR of a net with itself would remove it. The banks' BIST pins are left out: they are
the same nets in both banks and at both ports, and with them the lane outgrew its outline (below).

The flops load only while ``test_mode`` is high and hold otherwise, so the functional modes see only the
extra load on the macro's input nets. They are clocked by ``clk`` beside the macro, have no reset, and drive
nothing but the scan chain, which the flow stitches them into like any other flop. Synthesis removes
registers that nothing reads, so the wrappers mark them to be kept. ``test_mode`` is held at 0 by case
analysis in the functional and MBIST constraints, so the XOR trees are timed only in the scan modes, at
40 ns. The design adds 8 flops to each lane (32 in all) and 12 to each working-set SRAM (48 at the top).

Nothing is placed on a macro's output path, whose reads bind both levels at 7.143 ns. The D pins of the
768 flops at the macro outputs (1,536 pin faults), the tie cells at the constant macro pins, the banks'
BIST pins and the clock buffers that drive only macros stay ATPG-untestable. Synthesis may also tap a tree
ahead of the last inverter or buffer into a macro pin, which then stays seen only through the macro.

Placement, the tree and the hold repairs add more such cells between a tap and its pin, and how many
depends on the layout. Release 1.5's top, built again on the new lane views with its RTL unchanged, had 82
more pin faults on them than release 1.4 (60 on hold cells), and its coverage fell to 96.93%. The top's
flow therefore moves each tap after the last repair (``flow/observe_retap.tcl``): from every input of the
parity tree that the functional logic drives, it follows the buffers, inverters and delay cells toward
the wrapper's macro and moves the tree's pin to the net at the macro pin at the end of the longest chain,
through one ``sg13g2_buf_2`` placed beside that pin for each such net, and it routes the touched nets
again with the antenna repair. The buffer keeps the pin's net to one more load and carries the wire back
to the tree, which moving the taps straight onto the pins' nets did not: that first attempt left 66 macro
pins over their slew limit and two nets over the fanout of 8. Only gates whose outputs feed the tree alone
count as the tree, so no functional pin moves, and an inverter on the chain only inverts the parity bit.
In run 020 it moved 293 taps in the four working-set wrappers through 262 buffers. The lanes keep their taps where synthesis
left them, since their layout and coverage stood signed off.

Before the change was built, a review of this plan found the faults below, now settled as stated.

- The first draft's flops drove nothing and synthesis removed them with their trees: the wrappers now
  keep them.
- With the banks' BIST pins and 9 flops a bank, the lane synthesized to 169,755 um2 of cells and a die of
  935,187 um2, over its outline of 935,000 um2. With 4 flops a bank and no BIST pins it is 168,814 um2 and
  933,745 um2 (932.16 x 1,001.70 um, one row taller than release 1.3).
- Of the functional pins, 576 pin faults in the lanes and 748 at the top were found behind an inverter that
  synthesis put after the tree's tap, so they stay seen only through a macro.
- The expected coverage is an estimate from the run 016 classes: the run 016 detected faults plus those of
  the observed pins' rows above, less the faults behind such inverters, over the same testable faults. For
  the observed rows this gives about 98.6% for the whole block, 98.8% in the lanes and 97.8% at the top,
  before the new cells' own faults are counted. The stuck-at run on the final netlists gave 98.10%, 98.41%
  and 97.02% in run 017, and 98.11%, 98.42% and 97.03% with the prover in run 018 (section Coverage): the
  banks' BIST pins left out, and more faults behind the last cells into the pins than the trial synthesis
  showed, took the rest.

Not provided
------------

This release gives the chains, their definition, stuck-at patterns with their coverage and the simulations
above. It does not give the following:

- No transition or path-delay fault patterns and no coverage figure for them. The patterns cover stuck-at
  faults only.
- No at-speed test. Capture runs at the 40 ns shift period, and no launch-on-capture or
  launch-on-shift timing is signed off at 115 or 140 MHz.
- No boundary scan. The TAP holds IDCODE, BYPASS and the two MBIST instructions only, without a
  boundary register, SAMPLE/PRELOAD or EXTEST, and no BSDL file is written. These belong to the chip's
  TAP.
- No MBIST diagnosis or repair. A fail bit names a macro, not the failing address or port, and the
  SRAMs have no redundancy.
- No IDDQ test and no data-retention test of the SRAMs.

Verification
============

Two self-checking testbenches verify Thunderbird-IMS against the interface and the specification: ``tb/tbims_tb.sv`` drives the top ``tbims`` at its pins, and ``tb/tbims_lane_tb.sv`` drives one ``tbims_lane`` at its ports. Neither looks inside the design. The expected results are computed by the benches themselves from the stimulus they sent, so random runs need no vector files. A third, short bench (``tb/tbims_xcheck_tb.sv``) runs the top in four states from an unknown start and checks that no control output stays unknown after reset.

Every bench run is chosen by a plusarg (``+test=NAME``), ends with ``BENCH PASS`` or ``BENCH FAIL``, and has a watchdog. The runs are listed in the bench files as ``// run:`` lines, which ``designs/gen_designs.py`` copies into the design files. Runs that ask for ``+verilator+rand+reset+2`` start from random register and SRAM contents.

Scoreboards
-----------

The top bench keeps a histogram for every lane and every sequence period. An event is entered by the cycle of its time stamp: chip (cycle - S_0) / CHIP_LEN, where S_0 is the first cycle in which ``gate_out`` is high after the start, bin = chip mod 511 and period = chip div 511. Period 0 is the priming period. When a header arrives, its P selects the next P periods, and the bench computes the frame from them: K from the ``TAU_RATIO`` that stood at the frame's last boundary and the header's P, the correction of every lane and bin, the four-lane sum, the input permutation, the 512-point transform and the output permutation with negation. All 512 words are compared exactly. The header is checked field by field, the frame number against the count since the start, the overrun bit against P, the saturation flags against the correction.

At time 0 every top run computes the three frames of ``tests/cases/frame_*`` with this scoreboard and compares them with the model's words, and every lane run compares its corrector with ``tests/cases/corrector_table.hex`` and the model's corrected values.

The lane bench plays the top's part: it drives the sequence broadcast three cycles behind its own chip schedule, with a bank and a use bit for every chip, and classifies every event as the specification states (previous, current or next chip, else late). It keeps the counts of both banks, saturating at 2^32 - 1, and predicts every ``ro_data`` and ``ro_sat`` of a readout, the order of the bins and their spacing for ``tbims_pkg::CORR_MULTS``, the cycle of bin 0 (13 cycles after the edge that registers ``ro_start``), and the number of ``stat_late`` and ``stat_sat`` pulses.

A pin that a bench task drives just after a rising edge of ``clk`` is taken by the design at that edge in Verilator and at the next edge in the four-state simulator. The lane bench's cycle-exact checks (the latency of a readout, the length of a clear, the commands held across a reset) therefore drive and sample the pins on the falling edge.

Test plan
---------

.. list-table:: Top bench (``tbims_tb``)
   :header-rows: 1

   * - Run
     - Checks
     - Covers
   * - ``workload``
     - All four lanes at one event every cycle (lane 0 stamps each event with its own cycle, so it hits one bin for a whole chip), chip length 8, one period to a frame, five frames while the previous frame is read out, corrected and transformed, ``TAU_RATIO`` changed mid-run. Prints ``DECONV_CYCLES``.
     - Throughput, power activity, DR1 at the top, ``TAU_RATIO`` taken at the frame end
   * - ``boundaries``
     - Lanes 0 and 3 send events stamped in the first and last cycle of every chip, and so of every frame, delayed 0 to 2 cycles. Chip length 8 with two periods to a frame, then chip length 9 with ``TIME_FINE`` 1.
     - DR2, binning rule, event delay
   * - ``window``
     - The output is held from word 100 of frame X, which delays the clear of the bank of frame X + 2. The release is bisected to one cycle so that the clear meets the swap decision of frame X + 3, then placed 3 cycles before the boundary and 2 after it. All lanes at full rate. P, the overrun bit and all data are checked in every trial.
     - DR2 (decision held from chip 510, chip 0 in the new frame), DR5
   * - ``frames``
     - From a random start: three frames in a row with different lanes and rates, then a second start, whose frames are numbered from 0 again.
     - DR3
   * - ``stalls``
     - ``out_ready`` random at 50% and 75%, and held low from word 100 of frame N until frame N + 1 has ended. A word that is not taken must stay on ``out_data``.
     - DR4, output stream rules
   * - ``overrun``
     - One period to a frame, chip length 8, all lanes at full rate (lane 1 in every cycle), n K about 0.34, then beyond the table. The output is held for 2 to 4 periods, so frames are extended to P = 6. ``STATUS.OVERRUN`` is set and cleared by writing 1.
     - DR5, DR6, header flags
   * - ``mbist``
     - A start with ``tck`` parked low after the falling edge in Update-DR for 12,000 cycles and a ``trst_n`` pulse 100 cycles after that edge: MBIST runs and finishes, then IDCODE and ``MBIST_STATUS``. MBIST started through the TAP in mid-traffic: RUN falls, frames that had ended are sent, BUSY and DONE through the TAP and the registers, a RUN write and a second start during MBIST are ignored, acquisition restarts only on a register write and its frames are checked.
     - DR7, C3
   * - ``mbist_fault``
     - Stuck-at faults in bank 1 of lane 2, in all eight banks at once and in working-set SRAM 2 give fail bits 5, 0 to 7 and 10 in ``MBIST_STATUS`` (TAP) and ``MBIST_RESULT``. A ``trst_n`` pulse during a run leaves it to finish. Acquisition afterwards.
     - DR7, fail-bit map
   * - ``resets``
     - From a random start: all resets together, register reset values and IDCODE. ``rst_n`` alone while a frame is sent (``out_valid`` and ``gate_out`` low, TAP instruction kept, a register read in the first ``reg_clk`` cycle gives the reset value). ``reg_rst_n`` alone during a read. ``trst_n`` alone in the middle of a scan, IDCODE from the first ``tck`` cycle. ``rst_n`` and then ``reg_rst_n`` at each of 44 ``clk`` positions across a register write, with a new write in the first cycle after: a write acknowledged before ``rst_n`` or at one of the first three ``reg_clk`` edges after it reads the reset value, one acknowledged later its own value, each exactly once. All three together in traffic. Every reset is 250 ns, and events run in every cycle.
     - DR8, reset table, ``reg_ack`` rules, C2
   * - ``timebase``
     - A TDC restarted by ``rst_n`` (``TIME_FINE`` 3) across a reset, and a free-running TDC whose offset is in ``TIME_OFFSET`` and whose 24-bit time wraps inside the frame (``TIME_FINE`` 7). Lane 2 disabled.
     - Time base, ``TIME_OFFSET``, ``LANE_ENABLE``
   * - ``ions``
     - Events are ion arrivals, one for every cycle in which ``gate_out`` was high, a drift time later (100, 37.375, 400.625 and 250 chips). The first frame after the start must be exactly 2^16 times the ions per chip at the drift bins and 0 in every other bin.
     - Priming period, deconvolution end to end
   * - ``registers``
     - Reset values, field masks, minimum values of ``CHIP_LEN`` and ``FRAME_SEQS``, byte offsets, unmapped addresses, read-only registers, ``STATUS`` during priming, ``LATE_COUNT`` exact and cleared among late events, settings written while running take effect at the next start.
     - Register map, clock crossing

.. list-table:: Lane bench (``tbims_lane_tb``)
   :header-rows: 1

   * - Run
     - Checks
     - Covers
   * - ``workload``
     - One event every cycle with delays of 0 to 2 cycles, four frames read out while the other bank counts. Prints ``correct_cycles`` and ``corr_multipliers``.
     - Throughput
   * - ``forwarding``
     - Chips of 1024 cycles. The same bin at distances 1, 2, 3 and 4 with other bins or gaps between, alternating pairs, and runs of up to 400 cycles, against the SRAM model that corrupts a read meeting a write.
     - DR1
   * - ``binning``
     - Chip length 8, ``TIME_FINE`` 2, time wrapping. Events at the first and last TDC unit of chips, in the previous and next chip, late before and after the window, in chips with use = 0, with the broadcast invalid and with the lane disabled. Events for a bank that is being read out are late.
     - DR2
   * - ``saturation``
     - Counts set to 2^32 - 1 by BIST writes, one read as 2^32 - 2 through a read fault. Saturating increments at every distance and their ``stat_sat`` pulses. Readouts with n out of range, y at or above 2^40, n at the limit and n = 2^31 - 1. Twelve readouts of one large count (2^32 - 1 - 2^31 in bank 0, 2^32 - 1 - 2^30 in bank 1) with ``K_SHIFT`` 16 and a ``K_MANT`` that steps its index up the table while y stays below 2^40.
     - Count saturation, ``ro_sat``, upper bits of the second multiply
   * - ``corrector``
     - Counts of 0 to 64 read with K across and beyond the table, then bin j with j counts so that every table entry is used and the index rounds up at n + 0.5. The same counts read a third time with ``K_MANT`` 0x3579 and ``K_SHIFT`` 0, so that n K meets every fraction of a rounding step. Order of bins, their spacing and the cycle of bin 0 for ``CORR_MULTS``.
     - Corrector, ``CORR_MULTS``, low bits of the first multiply
   * - ``clear``
     - From a random start: ``lane_ready`` low for at least 512 cycles after reset, events from the first cycle after reset ignored, ``clear_start`` clears both banks, a reset during a readout. After ``clear_start``, ``lane_ready`` falls once the pulse has passed the input register and is low for exactly 513 cycles (512 words, one a cycle, and the output register).
     - DR8, DR3 at the lane
   * - ``bist``
     - March elements through port A and port B, a stuck-at-0 in bank 1 and a stuck-at-1 in bank 0, sticky fail bits and ``bist_clear``. A reset during a checked read element, with the command held on the pins until the synchronizer releases the lane, sets no fail bit. ``clear_start`` in the cycle in which ``bist_en`` falls: the clear writes word 0 in the cycle after the BIST enables fall, when the banks take no functional write, so bin 0 of both banks reads 2^32 - 1 and every other bin 0. Then normal counting.
     - BIST collar, enable rule around BIST at the lane

DR9 to DR12 concern the layout, scan, clock gates and the transform's SRAM split. They are covered by the flow and by the design's own assertions, not by these benches.

Four-state check
----------------

``tbims_xcheck_tb`` starts with every register and SRAM unknown, holds TMS low, applies the resets named in a case file and then samples ``out_valid``, ``gate_out`` and ``reg_ack`` in every cycle of their clocks, ``tdo`` in every ``tck`` cycle, ``reg_rdata`` while ``reg_ack`` is high and ``out_data`` while ``out_valid`` is high. It reads two registers and the IDCODE, and runs a short acquisition up to the first frame. ``tests/cases/xcheck_all_resets.hex`` applies all three resets and must pass. ``tests/cases/xcheck_no_core_reset.hex`` leaves ``rst_n`` high and must fail.

Running
-------

``tb/bench.mk`` builds and runs every run of both benches in Verilator and in the four-state simulator (``tools/``), with a fixed seed (``BENCH_SEED``, 1), and prints the verdict of each run:

.. code-block:: sh

   make bench-top-verilator bench-top-sim4
   make bench-lane-verilator bench-lane-sim4
   make bench-lane-mults1
   make xcheck

``bench-top`` and ``bench-lane`` depend on both simulators' targets. ``bench-lane-mults1`` builds the lane bench in Verilator against a copy of the package with ``CORR_MULTS`` = 1. In the four-state simulator a random start is a random two-state start of ``dut``.

Results
-------

.. list-table:: Figures of the benches' own runs (Verilator, seed 1)
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - ``deconv_cycles``
     - 2,331
     - at most 2,400
   * - ``correct_cycles``
     - 523 (1,033 with ``CORR_MULTS`` = 1)
     - 
   * - ``corr_multipliers``
     - 2
     - 
   * - ``correct_cycles`` times ``corr_multipliers``
     - 1,046
     - at most 1,100
   * - Release before the boundary from which a frame is extended (``window``)
     - 3,554 cycles
     - 
   * - Table entries used (``corrector``)
     - 512 of 512
     - 
   * - Top runs, total time
     - 6.6 s
     - under 40 s
   * - Lane runs, total time
     - 2.2 s
     - under 40 s

.. list-table:: Verdicts on the RTL of this revision
   :header-rows: 1

   * - Runs
     - Verilator
     - Four-state simulator
   * - Lane, all seven
     - pass
     - pass
   * - Lane, all seven, ``CORR_MULTS`` = 1
     - pass
     - 
   * - Top, all twelve
     - pass
     - pass
   * - ``xcheck``
     - 
     - all resets pass; without ``rst_n`` it fails (``gate_out`` unknown at 370 ns)

The sign-off tool's mutant check, run on this revision, catches 30 of 30 mutants of the lane (19 of 20 in control logic) and 27 of 30 of the top (19 of 20 in control logic). One mutant drawn at the top was proved equivalent and replaced. The lane runs reach 100% of the lane's lines and branches, and the top runs 99.6% of the top's lines and 96.0% of its branches.

The mutants that survived a first check are answered below. A mutant that stays changes nothing at the pins in any run: with each of the four top mutants, every output pin of all twelve top runs changes at the same times and to the same values as with the design, and the same holds for the lane's outputs in all seven lane runs with mutant 100.

.. list-table:: Surviving mutants and their answers
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - Lane 6
     - Bit 5 of the partial product n · K_MANT[11:6] in the first multiply held at 0
     - Killed by ``corrector``: in the third readout (``K_SHIFT`` 0) some bins have n · K_MANT less than 2^11, an eighth of an index step, above a rounding point, where the lost 2^11 lowers the index.
   * - Lane 25
     - Bit 34 of the partial product n · R[17:12] in the second multiply held at 0
     - Killed by ``saturation``: the bit needs n near 2^31 with y below 2^40, which the twelve large-count readouts give.
   * - Lane 17
     - The BIST command's check bit has no reset
     - Killed by ``bist``: the check bit taken during the reset makes the first cycles after it compare port A's last read data (ones) with zero.
   * - Lane 92
     - ``clear_start`` sets the zeroing flag of the readout sequencer
     - Killed by ``clear`` and ``bist``: ``lane_ready`` stays low for 514 cycles.
   * - Lane 105
     - Functional writes no longer held around a BIST enable change
     - Killed by ``bist``: the clear that starts as ``bist_en`` falls also clears bin 0.
   * - Lane 100
     - Bank 1 port A reads in every cycle that BIST does not hold
     - Stays. The added reads fall in cycles after which nothing takes the read data: the event increment and the corrector take it exactly two cycles after a read they issued, the BIST compare only while functional reads are held, and a read never changes the array. It shows only for an event whose read is dropped by the BIST hold while its write is not, which writes stale data in either design. The added reads are held with the functional ones around a BIST enable change, so the enable rule still holds, and nothing in the specification limits port A to event and readout reads.
   * - Lane 9
     - The corrector's clock gate takes the inverted clock
     - Killed by every lane run (the check names ``clear``). The corrector runs on the falling edge, so bin 0 leaves 12 cycles after the lane registers ``ro_start`` instead of the specified 13.
   * - Top 2
     - ``priming`` held at 0 in ``frame_end``
     - Stays, equivalent. ``end_at_boundary`` is set only at chip 509 and only while ``priming`` is low, and a start, a stop and every period end clear it, so ``priming`` is never high together with it.
   * - Top 10
     - The corrector's ``taken`` flag of lane 1 has no reset
     - Stays. A reset drops the sequencer's read at once, and ``taken`` high keeps the corrector's clock gate open, so ``taken`` is cleared at the first ``clk`` edge of the reset, whose 28 or more cycles hold every output. Only a reset shorter than one ``clk`` period would show it, and the interface asks for 250 ns.
   * - Top 16
     - Read data register of working-set SRAM 2 clocked in every cycle
     - Stays, power only. The macro's output changes only on a read, so the register takes again the value that it holds. Neither the specification nor the interface gives a power or activity figure for the working set.
   * - Top 97
     - Transform read address, pair and swap registers loaded in every cycle
     - Stays. Values loaded while the transform does not issue reach the SRAM pins only with ``read_valid`` and the butterfly only with its delayed valid, and both come from issuing cycles, which load the same values in both designs. The address reaches an SRAM only with ``read_valid``, so no SRAM pin changes (read from the arbiter's RTL, not simulated).

Misses and weaknesses
---------------------

- Count saturation and ``SAT_COUNT`` need 2^32 events in a bin, so they are checked only in the lane bench, where counts are preset through the BIST port and a read fault. P at 65,535 and the wrap of the frame number are not reached.
- The ``window`` run finds the design's own decision point by bisection. It checks that the outcome changes in one place, that every trial's data is exact and that a clear 3 cycles before the boundary extends the frame, but it cannot tell by itself whether that point lies at the start of chip 510 or some cycles off.
- The enable rule around BIST enable changes (DR7) is seen at the lane's pins only through a clear that starts as ``bist_en`` falls. The rest of it, and the SRAM split of the transform (DR12), are not seen at the pins and rest on the design's assertions.
- The four-state simulator and sign-off run the lane only at the package's ``CORR_MULTS`` (2). ``make bench-lane-mults1`` runs the seven lane runs in Verilator at 1, from a copy of the package made in the build folder.
- The fault injection names macro instances by the end of their path (``u_lane2.u_bank1.u_macro.read_word``, ``g_ws[2].u_sram.u_macro``); the two-port model tests the path inside its read function, hence the last name. In a netlist whose instance names differ, ``mbist_fault`` and the lane's ``saturation`` and ``bist`` runs inject nothing and fail.
- The lane bench classifies an event against the broadcast of the same cycle, as input registers on both imply. Its events stay one cycle away from window edges except where an edge is the point of the test.
- ``tdo`` is low outside the Shift states whether or not ``trst_n`` was applied, so the four-state check cannot show a missing TAP reset; it is shown failing only with ``rst_n`` left out.
- The TAP access after ``trst_n`` begins with three cycles of TMS low, which lead to Run-Test/Idle whether or not the TAP is still held by its synchronizer; the cycle in which the TAP leaves reset is not checked.
- ``TAU_RATIO`` writes and stops are kept away from frame ends, so the exact cycle rule for a write that meets a frame end is not tested. A ``LATE_COUNT`` clear among late events is checked within a range, not to the cycle.
- The reset sweeps step in whole ``clk`` cycles at one phase; ``reg_clk`` and ``tck`` keep one phase to ``clk`` in every run.
- An MBIST start while MBIST runs is shown to be ignored only by the run's length.
- The design acknowledges an access that it took before a core reset at the first or second ``reg_clk`` edge after ``rst_n`` falls, so the third edge that the interface allows is never reached. Between the release of ``rst_n`` and the core leaving reset (two ``clk`` cycles) an acknowledge is judged by the pins only.
- Defects of the register port's reset crossings need bits to clear at slightly different times, which a zero-delay bench that uses only the ports cannot produce; the reset-skew bench covers them.

Lockstep against release 1.4
----------------------------

Release 1.5 changes the RTL for power only, so its function must equal release 1.4's at every port in every
cycle. ``make lockstep`` reads release 1.4's RTL from the repository's history at commit 70b010c
(``tests/lockstep/old_rtl.py``, which fails when the commit or a file is missing, as in a shallow clone),
renames its modules and package, and simulates it beside the current RTL. The register port and the TAP
were mended after release 1.5's power work (the design review, rows C1 to C4), so release 1.4 runs with
the four files of that mend (commit 4432a61), whose versions before it the script checks to be release
1.4's. The copy then differs from release 1.4 by exactly the mend. Both designs run with the SRAM models, the same
stimulus and every output compared with ``!==`` in every cycle. The first difference stops the run with
its cycle, port and both values. It runs among the own checks of ``make signoff`` and ``make release``.

.. list-table:: Lockstep runs (seed 1, one thread; run 021's own checks)
   :header-rows: 1

   * - Run
     - Cycles
     - Traffic reached
     - Result
   * - lane
     - 1,004,309
     - 732,894 events (2,567 late); same-bin hits at distance 1 to 4: 223,495, 75,354, 47,493, 35,255, and
       262 runs of 64 events in one bin; 813 frame ends, 691 bank swaps; 1,579 readouts in four classes of K,
       1,576 of them in traffic; 90 clears (79 in traffic); 49 resets in traffic at the minimum length; 15
       MBIST runs through both ports with solid and alternating data, reads back to back and with gaps, 141
       checks that fail by design; 18 changes of ``cfg_enable``
     - no difference
   * - top
     - 1,024,806
     - 34 acquisitions, 33 after an MBIST run; 7 MBIST runs through the TAP, 4 started during acquisition,
       and 5 starts ignored; 1,329 register reads and 1,517 writes; 61 frames sent, 7 overrun, with 198,474
       cycles of back-pressure; about 2.3 million events on the four lanes, 3,657 runs of one bin
     - no difference
   * - read skip without its valid on one term (``tests/cases/lockstep_bad_forward.patch``)
     - 17,825
     - lane traffic
     - fails: ``ro_data`` 31b against a12
   * - collar gate opened a cycle early (``tests/cases/lockstep_bad_gate.patch``)
     - 165,645
     - lane traffic
     - fails: ``bist_fail`` unknown against 0
   * - bank compare of the one-ahead term inverted (``tests/cases/lockstep_bad_bank.patch``)
     - 1,004,309
     - lane traffic
     - fails on the reads: bank 0 made 495,557 against release 1.4's 588,261 less 118,697 forwarded

The lane run also counts each bank's reads and fails where the new RTL makes more than release 1.4 made
less the reads whose data its forwarding path replaced (bank 0: 469,531 against 588,261 less 118,697), so
a skip that is too timid fails although every output is right. This catches the mutant of sign-off's
mutant run that inverts the bank compare of the one-ahead term, which survives the locked benches: under
the lane's rules two events one cycle apart with the same bin always have the same bank, so the mutant only
adds reads. A run also fails when any kind of traffic in the table was not reached. The lane's stimulus keeps to the
lane's rules, so ``bist_en`` changes only with no event in the pipeline; with ``bist_en`` pulsed in
traffic both releases miscount and differ, and the accumulator's assertion on unforwarded counts reports
it (the design review, row P2). The top run applies no reset after the first, so resets in traffic are
covered at the lane only. Neither bench has run in Verilator.

The counts of bank accesses in these runs, which follow the benches' own traffic rather than the workload:
the lane's reads fall from 1,210,635 to 953,501 and the top's eight banks' from 1,450,384 to 385,648,
with every write and every working-set access unchanged.

Reset skew
----------

A reset of one clock domain reaches its flip-flops at slightly different times, and another domain's
flip-flops can take some of them before and some after it. Zero-delay simulation clears every bit at the
same instant, and the top bench uses only the pins, since it also runs on netlists. ``make crossings``
runs a bench (``tests/crossings/``) that reaches inside the RTL in the four-state simulator to model the
skew. It first probes which of the bits that another domain takes each reset changes, and to what. In
each case it then applies that change to some bits shortly before the edge that samples them and to the
rest after it, and lets the reset pin fall after all of them. Where the probe finds that a reset leaves a
bit alone, the model changes nothing.

.. list-table:: Reset-skew models
   :header-rows: 1

   * - Model
     - Cases
     - Rule checked
   * - ``register_reset``
     - ``reg_rst_n`` in the ``clk`` cycle in which the register block takes a write: the request's
       address, ``write`` and data bits split in eight patterns, among them a ``TAU_RATIO`` write whose
       address bits 2:1 clear first, a ``SAT_COUNT`` clear, and a write during acquisition
     - The write lands whole and no other setting changes; the port works afterwards
   * - ``core_reset``
     - ``rst_n`` at the ``reg_clk`` edge that completes a read: read-data bits split four ways. The same
       access run twice from the same state and clock phase, with ``rst_n`` just before and just after
       that edge, and four mixes of the front end's deciding flip-flops deposited wherever the two runs
       differ
     - The access completes once with the value before or after the reset, and the port works
       afterwards
   * - ``tap_status``
     - ``rst_n`` 1 to 6 ``tck`` edges before Capture-DR of ``MBIST_STATUS``, after a run with one fault,
       with DONE or the fail bit cleared first
     - The captured status is the one before the reset or after it, never a mix; IDCODE afterwards

``make crossings-bad`` runs the same bench on the RTL of commit 81e2eb2, before the mend, and passes only if
each model fails there with its expected lines; it runs among the own checks with ``make crossings``.

.. list-table:: Reset-skew runs (the own checks of run 021)
   :header-rows: 1

   * - Model
     - Current RTL
     - RTL before the mend
   * - ``register_reset``
     - 8 cases pass; the probe finds no field bit that ``reg_rst_n`` changes
     - 7 of 8 fail, for example ``CONTROL reads 00000001, was 00000000`` after a ``TAU_RATIO`` write
       and ``LANE_ENABLE reads 00000005, was 0000000f`` after a ``SAT_COUNT`` clear
   * - ``core_reset``
     - 11 cases pass; no read-data bit changes, and the two runs agree on every deciding flip-flop
     - 8 of 11 fail: read data ``005a0000`` acknowledged for ``005ac3a5``, and two hung ports
   * - ``tap_status``
     - 13 cases pass
     - 2 fail, at 2 edges ahead: ``MBIST_STATUS 01000000000000`` and ``00000000100000``, mixes of
       ``01000000100000`` and zero

A copy of the current RTL whose TAP copy takes each synchronized sample one edge later without the
agreement (the same latency) fails ``tap_status`` at 4 edges ahead, so the cases reach the copy's filter. The models do not cover
metastability or a late resolution, only a reset's value arriving at each bit at a set moment, at one edge
and one clock phase a case; the TAP model covers the status after a finished run, not a reset while BUSY is
high.

Netlist checks
--------------

Three checks run on the gate-level netlists: the top ``tbims`` with its four lane instances linked to the lane's own netlist, since the top is laid out with the lane as a hardened block. ``tests/netlist/netlist.mk`` defines them. By default each takes a level's final netlist and SPEF (``build/LEVEL/final/``), or else the last results of the flow, and writes a netlist from the latest database of a level that has none. The checks never start the layout flow. Other files can be named with ``CHECK_TOP_NETLIST``, ``CHECK_LANE_NETLIST``, ``CHECK_TOP_SPEF`` and ``CHECK_LANE_SPEF``, and a corner can take its own SPEF (``CHECK_TOP_SPEF_slow``).

.. code-block:: sh

   make netlist-mbist netlist-xcheck flat-timing

The simulations run in the four-state simulator from an unknown start, with the PDK's cell models without their timing and the SRAM models of ``tb/models``, which take the injected faults.

``netlist-mbist`` runs ``tests/netlist/tbims_netlist_mbist_tb.sv``. After all three resets it reads the IDCODE, waits for ``STATUS.LANES_READY`` on the register port, starts MBIST through the TAP (``MBIST_START``) and reads ``MBIST_STATUS`` every 1,500 ``clk`` cycles until DONE. The fail bits must equal the run's expected value, and ``MBIST_RESULT`` must show DONE with the same bits. The last run gives a faulty macro the clean run's expectation and must fail.

``netlist-xcheck`` runs the RTL's four-state bench ``tb/tbims_xcheck_tb.sv`` unchanged on the netlist. The case with all resets must pass, and each case with one reset left out must fail (``tests/cases/xcheck_no_*.hex``).

``flat-timing`` runs ``tests/netlist/flat_timing.tcl`` in the layout program, one session for each mode and corner. The session reads both netlists and links the top with its hierarchy kept, reads the top's SPEF, and reads the lane's SPEF under each of ``u_lane0`` to ``u_lane3`` (``read_spef -path``). It then reads the top's SDC of the mode with the clocks propagated, and reads the SPEFs again so that the SDC's loads are timed. The Liberty files are those of the cells and both SRAMs at the corner. Setup and hold WNS and TNS of every session go to ``build/flat/summary.txt``. The target fails on negative slack, on a driver without parasitics and on a missing SPEF.

Each session also writes the clock arrival at every register and macro clock pin (``REPORT.clocks``).
The table also holds the arrival at the four lanes' clock pins.
``clock-balance`` reads them with ``tests/netlist/check_clocks.py``, which gives the insertion delay, skew
and clock-pin slew of each clock in the top, in each lane and at the SRAMs, the mean and spread of the
lanes' pin arrivals and the mean of each lane's own tree (its registers' mean less its pin's arrival), and
requires the mean insertion of each lane's registers to lie within 0.10 ns of the mean of the top's
registers in every mode and corner. A falling-edge register is counted from the clock's falling edge. The
constraints set no slew limit on clock paths, so the slew is reported and the Liberty limit, which the
sign-off command judges, stands. ``tests/cases/clocks_late_lane.tsv``, with lane 2 clocked 0.275 ns late,
must fail on that lane alone.

The top's SDC bounds the lanes' reset pins (``u_lane*/rst_n``) at two core periods. Those are hierarchical pins in the flat design, where no path ends, so the reset from ``u_core_reset`` to each lane's synchronizer is timed as a recovery check within one period. The lane's port budgets do not apply. Paths inside the lanes are clocked by the top's tree.

Results on the routed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks ran within ``make signoff`` of run 005 and again within the release run (run 006), with the same results, on the routed netlists and SPEFs of both levels: the lane with 14,362 cells and 2 SRAMs, the top with 17,590 cells and 4 SRAMs, 75,038 cells and 12 SRAMs in all.

.. list-table:: ``netlist-mbist`` (5 s for the four runs)
   :header-rows: 1

   * - Run
     - Fault
     - ``MBIST_STATUS`` fail bits
     - ``MBIST_RESULT``
     - Outcome
   * - ``clean``
     - none
     - none
     - 0x0001_0000
     - pass
   * - ``lane2_bank1``
     - Lane 2, bank 1, word 0x0A5, bit 17 stuck at 0
     - bit 5
     - 0x0001_0020
     - pass
   * - ``workset2``
     - Working-set SRAM 2, word 0x13C, bit 40 stuck at 1
     - bit 10
     - 0x0001_0400
     - pass
   * - ``lane2_bank1_as_clean``
     - As ``lane2_bank1``, none expected
     - bit 5
     - 0x0001_0020
     - fails, as it must

DONE was read at the seventh poll, 11,672 cycles after the start, in every run.

.. list-table:: ``netlist-xcheck`` (15 s)
   :header-rows: 1

   * - Case
     - Resets applied
     - Outcome
   * - ``all_resets``
     - ``rst_n``, ``reg_rst_n``, ``trst_n``
     - pass, the first frame seen, no ``scan_out`` bit unknown
   * - ``no_core_reset``
     - ``reg_rst_n``, ``trst_n``
     - fails: ``out_valid`` unknown at 334.8 ns
   * - ``no_register_reset``
     - ``rst_n``, ``trst_n``
     - fails: ``reg_ack`` unknown at 340.0 ns
   * - ``no_tap_reset``
     - ``rst_n``, ``reg_rst_n``
     - fails: ``tdo`` unknown at 375.0 ns

Unlike the RTL, the netlist shows a missing TAP reset, because its gates carry the unknown TAP state to ``tdo`` where the RTL's conditional statements resolve it to low.

.. list-table:: ``flat-timing`` in ns (run 005)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, mbist
     - slow
     - 0.770
     - 0
     - 0.208
     - 0
   * - func, mbist
     - fast
     - 2.697
     - 0
     - 0.041
     - 0
   * - shift, capture
     - slow
     - 3.166
     - 0
     - 0.208
     - 0
   * - shift, capture
     - fast
     - 4.101
     - 0
     - 0.041
     - 0

Every driver was annotated. The worst setup path at the slow corner runs from lane 3's closing scan latch
to the flop beside ``scan_out[13]``, a half-period path across the block that is timed in ``func`` too
(0.770 ns); the worst path of the function runs in the summer, about 0.9 ns. The test modes are limited by
``trst_n`` and ``tdo`` against their 20 ns budgets. Each corner reads both levels' SPEFs of that corner,
extracted as sign-off extracts them; the flat hold at the fast corner (+0.041 ns) is thinner than the top's
own sign-off figure (+0.088 ns), since the lanes' paths are timed here with the top's tree around them.

The target was seen to fail three ways. Without a routed top it stops before any session (``flat timing: no SPEF at build/tbims_lane/final/tbims_lane_slow.spef``). With the lane's SPEF at four times its capacitance, func at the slow corner gives a setup WNS of -6.827 ns and the target fails. With the top's SPEF read under a lane instance, the session stops on a net that leaves the instance.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- The simulations have no delays, so they show function and reset behaviour, not timing. Timing rests on the flat run.
- The SRAMs are the bench's models, not the PDK's, so a fault is injected into the model and each run holds one stuck-at bit. MBIST's coverage of other fault types is not measured.
- The SPEFs leave out the density fill, as sign-off's do; ``check-fill-timing`` bounds its effect.
- The flow's final netlists leave out the antenna and edge diodes that the SPEFs name (about 1.1 fF each). Their pin loads are missing from the flat run, which warns about each.
- The port budgets are counted from the mean clock arrival of all registers, the lanes' included, while the top's own run counts only its own.

Stuck-at patterns on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make atpg-sim`` applies every stored stuck-at pattern to the final netlists of both levels through the 16
chains, as the tester would, and compares every unmasked bit of every unload and output strobe
(``tests/atpg/atpg_pattern_tb.sv``; the test-mode note, section Stuck-at patterns). The bench was written
from the test-mode note and the pattern file format, apart from the pattern program, and was checked first on
loads whose responses it predicts by itself from the chain definition (chain test, captures of flops fed
by inputs or other flops, reset patterns) and on broken pattern files. Its runs agree with the fault
simulator of ``dft/atpg.py`` on every bit, and a stuck pin of the top that the patterns detect fails the
run at patterns that the fault simulation names for it, and nowhere else.

Layout checks
-------------

The sign-off command judges the layout of each level on its own. The checks below cover what it does not
measure, and ``make signoff`` runs them, with the netlist checks, after both sign-off runs and ahead of
the ECO drill (``make own-checks`` runs them alone). Each writes its log to ``build/checks/`` and has a case that must
fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it measures
     - Case that must fail
   * - ``check-supply``
     - ``flow/check_supply.py``
     - The top's supply pins are six TopMetal2 taps per rail, one in each sixth of the length, and equal
       the sign-off configuration's sources. The drop of the top at the lane pins and the lane's own
       drop, both from the sign-off runs' voltage tables, add up to at most 1.6%.
     - ``tests/cases/supply_drop``, a lane pin 1.7% down
   * - ``check-grid-current``
     - ``flow/grid_current.py``
     - Every resistor of both levels' sign-off drop analysis at 1.25 times the workload's power, as the
       current density of the widest shape of the DEF, a cell or a macro that it lies on, or as the current
       per cut of its via array. The limits are the technology LEF's DC averages, and the process
       specification's currents for narrow lines, times 0.50. The current out of the solver's source boxes
       must equal the power over 1.2 V within 3%. The solver's table leaves out the links that join each
       cell's pin to the rail under it, so the check writes the run's network with the run's own analysis
       script (``write_pg_spice``), solves it again (``flow/grid_solve.cpp``) and requires every current of
       the table within 0.5% and every pin voltage within 1.5 uV. Each follow-pin rail's current is then
       the sum of all its branches, links included, across each x, judged on the rail's width.
     - the lane's tables with one Metal5 wire at 4 mA, moved 3 um off its strap, or cut short, and
       unchanged but judged at 8 times the power (follow-pin rails over the limit)
   * - ``check-topmetal2``
     - ``flow/check_topmetal2.py``
     - In the top's filled GDS with the lanes in it, no part of a TopMetal2 line or fill shape over 5 um
       wide lies less than 5 um from another TopMetal2 shape over a parallel run of more than 50 um. Wide
       parts are found by sizing down and up by 2.5 um.
     - Eight cells of ``tests/cases/make_topmetal2_cases.py``, each with its outcome: three must fail, four
       must pass and an empty one must stop the check
   * - ``check-antenna-strict``
     - ``flow/antenna_strict.py``
     - The kit's antenna deck, made stricter at run time so that a diode protects a net only from the
       layer that joins it upward, on the top's filled GDS. Nets that cross the lanes' edge are seen there
       only.
     - ``tests/cases/make_antenna_case.py``: a gate under a large Metal2 plate without a diode, and with a
       diode joined only through Metal3, which the kit's own deck passes
   * - ``check-regions``
     - ``flow/check_regions.py``
     - Utilization of the lane at synthesis (52%) and routed (at most 70%), of each region of the top (at
       most 75%), and the channel widths (south at least 45 um, north at least 90 um, between lanes at
       most 30 um)
     - ``tests/cases/regions_bad_top.def``, lane 1 placed 60 um from lane 0
   * - ``check-floorplan-final``
     - ``flow/check_floorplan.py``
     - The floorplan targets of the placed layouts (halos, orientation, pin edges and layers, scan flops
       and the lane's four chains) held on the final DEFs
     - ``tests/cases/floorplan_bad_lane.def`` in CI
   * - ``clock-balance``
     - ``tests/netlist/check_clocks.py``
     - See flat timing above
     - ``tests/cases/clocks_late_lane.tsv``
   * - ``check-fill-timing``
     - ``flow/fill_timing.tcl``, ``flow/fill_timing.py``
     - Each level timed in every mode, setup at the slow and hold at the fast corner, on the final
       database as it is and with the metal fill of its GDS added as one grounded net, an upper bound on the
       floating fill that sign-off's extraction leaves out; every slack with fill must stay positive
     - the routed GDS before fill, and a fill list on a layer that the database lacks
   * - ``check-spares``
     - ``flow/check_spares.py``
     - Each spare cluster of both final DEFs holds its fourteen cells, every spare input lies on a net
       that one of its cluster's ties drives, with at most eight loads on a tie, every spare output is
       open, and every other standard cell lies within 150 um of a cluster's centre
     - the lane's DEF without one cluster's multiplexer, and with a tie's net driven by a spare buffer
   * - ``check-handoff``
     - ``flow/handoff_timing.tcl``, ``flow/handoff_compare.py``, ``flow/check_port_arcs.py``,
       ``flow/check_physical_netlist.py``
     - The hand-off collection against its checksums; each physical netlist against its level's final
       DEF (every placed cell with devices, nothing else, both supply pins joined); no SDC that sources or names another file; each
       level in each mode at the slow and fast corners timed in a fresh session from the hand-off
       netlist, SPEF, Liberty and SDC alone, with no negative slack and no unconstrained endpoint that
       sign-off does not also leave, compared with sign-off's worst slacks (a difference over 2% of the
       period is marked); the top's Liberty arcs of every port held to its budget at both corners
     - an SDC that sources the sign-off helper, the slow view with the ``gate_out`` arcs 5 ns longer,
       which must miss on ``gate_out`` alone, and the lane's physical netlist without a spare flop

Results of runs 017 and 018
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 017 ran every check above on the layouts of release 1.4, each on its own target after the layouts'
sign-off runs. The release run (run 018) ran them all again in one ``make release`` on the same layouts,
byte for byte, with ``atpg-prove`` added; the table gives run 018's figures, which equal run 017's but for
the stuck-at checks. The checks that depend on the core clock ran once at 115 MHz and once at 140 MHz
(``GRADE=115``, ``GRADE=140``): ``flat-timing``, ``clock-balance``, ``check-supply``,
``check-grid-current``, ``check-fill-timing`` and ``check-handoff``. The others read no period: the scan,
pattern and MBIST simulations shift at the tester's 40 ns and run without timing, and the layout checks
read the drawn shapes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - func setup +1.477 ns at 115 MHz and +0.102 ns at 140 MHz (slow), hold +0.091 ns (fast) at both;
       shift and capture setup +3.432 ns
   * - ``clock-balance``
     - each lane from 0.022 ns before to 0.056 ns after the top's registers on average, every mode and
       corner, at both clocks; the lanes' pins 0.042 ns apart (slow), the lane's own tree 1.029 ns, the top's
       registers 1.980 ns with 0.220 ns of skew; the three bad cases fail on their own misses
   * - ``check-supply``
     - VDD 0.278% at the lane pins and 0.057% in the lane, 0.335% added up at 115 MHz, 0.337% and 0.070%,
       0.407% at 140 MHz; VSS 0.308% and 0.376%; the bad case fails
   * - ``check-grid-current``
     - taps 10.2 to 13.9 mA at 115 MHz, 12.4 to 16.8 mA at 140 MHz, 73.9 and 89.7 mA a rail against 74.0 and
       89.8 mA from the power; worst ratio 0.46 and 0.56, a Metal1 wire of the top; each bad case fails on
       its own miss
   * - ``check-topmetal2``
     - 21,958 wide shapes (the TopMetal2 fill squares of the top and of the lane), no violation; every case
       as listed
   * - ``check-antenna-strict``
     - no violation on the top's filled GDS; the plate and the Metal3 diode fail
   * - ``check-regions``
     - both levels pass; the bad case fails
   * - ``check-floorplan-final``
     - both levels pass; the lane's chains hold 321 flops each, the top 2,686 scan flops
   * - ``check-spares``
     - lane 20 clusters, 280 cells, farthest standard cell 138.1 um from a cluster's centre; top 92
       clusters, 1,288 cells, 139.1 um; both bad cases fail on their own miss
   * - ``scan-check``, ``scan-sim``
     - 16 chains of 489 and 490 flops with 54 lockup latches, the lane's 4 of 321 with 5; shift passes on
       the final netlists (4,098 bits of the top, 1,024 of the lane); the unbalanced chain fails, and so
       does the lane's definition with a closing latch on ``reg_clk``
   * - ``atpg``, ``atpg-bad``, ``atpg-prove``, ``atpg-sim``
     - test coverage 98.11% (whole block), 98.42% (lanes), 97.03% (top); every fault left after quaigh
       decided by the prover; 2,872 patterns pass on the final netlists; the swapped chain definition and
       the stuck pin fail as listed in the test-mode note, and the prover's check fails on a table with a
       detectable fault classed redundant (run 018)
   * - ``netlist-mbist``, ``netlist-xcheck``
     - MBIST passes through the TAP on all 12 macros and shows exactly the injected fail bit; the faulty
       macro held to the clean result fails; no control output unknown after reset, each reset left out
       shows
   * - ``check-fill-timing``
     - with the fill grounded, worst setup at the slow corner from +0.281 to +0.135 ns at the top and from
       +0.102 to +0.098 ns in the lane at 140 MHz, from +1.473 to +1.380 ns and +0.913 to +0.863 ns at 115
       MHz; worst hold rises in every mode; both bad cases fail
   * - ``check-handoff``
     - 16 sessions from the hand-off files at each clock, 252 figures each, no negative slack and no
       unconstrained endpoint; none differs from sign-off by over 2% of the period (1.04% at most);
       every port group of the top's views meets its budget at both clocks; both physical netlists equal
       their DEFs' placed cells with devices (38,233 and 160,403 instances); every bad case fails

``check-handoff`` lets a clock's mean register arrival lie 5 ps outside the tree of its view, since the
view reads its tree at one slew of the clock pin and the session at the SDC's driving cell; the TAP's tree,
21 ps wide, read 2 ps under it at the fast corner in release 1.2. A copy of the fast view with the TAP
clock's arcs 0.1 ns longer fails. The results of runs 008, 011 and 014 are in their run records.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- The drop of the top at a lane is the solver's voltage at the lane's supply terminal, and the lane's own
  run feeds its grid at all of its TopMetal1 pins, where the top joins them only where its TopMetal2
  straps cross them, every 48 um.
- The kit's current limits hold for 11 years at 105 C (SG13G2 Process Specification, section 2.15
  Maximum Current Densities) and the kit gives no rule for the slow corner's 125 C. The grid check
  derates them by Black's equation with a current exponent of 2 and an activation energy of 0.9 eV,
  exp(0.9 eV / (2 k) x (1/398.15 K - 1/378.15 K)) = 0.50, which is the project's assumption.
- The solver joins a via array to nodes up to 4.5 um from its cuts. The grid check takes each via
  resistor for the nearest array within 5 um and adds up the resistors of an array. A slanted resistor
  inside a cell's pin takes the narrower side of the pin's rectangle.
- The hand-off sessions read the flow's own extraction, which holds 1.6% (top) and 4.0% (lane) more wire
  capacitance than sign-off's, so their setup slack reads up to 0.108 ns lower. The timing views carry no
  on-chip variation derate. The hand-off's timing netlist leaves out the antenna diodes, so ten inputs of
  the top drive nothing in it; the physical netlist carries them.
- The stricter antenna deck reports only violations, so the worst ratio on the design is unknown. A ratio
  over 200 fails the check.
- The TopMetal2 check does not add up separate short shapes beside a wide line, and checks no edges that
  meet at 90 degrees or more.
- The TopMetal2 check takes a row of fill squares beside a wide line as separate runs of 10 um each, not as
  one run.
- The fill's timing check grounds the fill, an upper bound on floating fill, and times the top against
  lane views that leave out the lanes' fill; the top and the lanes are not timed flat with fill in both.

Metal-only ECO drill
--------------------

``make eco-drill`` puts a test change into each level's release layout on its spare cells (the floorplan
document, section Metal-only ECO) and runs the sign-off command on the result, with the base layers, pins
and outline of the release frozen, equivalence and the RTL check against the changed RTL, the changed
benches on the netlists, timing in every mode at both corners, DRC and LVS. ``make eco-bad`` holds the
flow's two refusals to their messages: a change that needs more spares of a type than the level has
free, and a mapped cone with one gate changed, which the simulation check finds. ``make eco-bench`` runs
the patched benches on the patched RTL in both simulators; the unpatched lane bench fails ``binning`` on
the changed lane (3,055 late pulses against 2,215 expected), so the bench change is needed.

Run 009 ran ``make eco-drill`` on layouts equal to the release's. Both ECOs gave SIGNOFF PASS (the lane
30 checks, the top 31, ``frozen`` among them, with the patched benches on the RTL and the netlists), and
``make eco-bad`` passed. ``make eco-bench``, run on the same patches before the drill, passed all 38 runs
of both patched benches in both simulators. The lane's change took a spare flop and four gates, the top's seven gates.
The run record gives the spares, the rerouted nets, the layers and the slack before and after. The
netlist MBIST bench still expects the release's IDCODE and was not run on the top's ECO. To repeat the
drill from a clean checkout: ``make eco-drill THREADS=8``, which builds the release layouts first.

From release 1.3 the ECO configurations sign off at the 140 MHz speed grade. Run 015 ran the drill on a
layout equal to release 1.3's: the lane's change took a spare flop and four gates and gave SIGNOFF PASS (30 checks, ``frozen`` among
them) with its worst setup slack at 7.143 ns unchanged, +0.082 ns; the top's took five gates and gave
SIGNOFF PASS (31 checks) with its worst setup slack unchanged, +0.245 ns. Both drills hold at 140 MHz.

``make signoff`` runs the drill after the own checks. Run 024 ran it on release 1.5's layouts, rebuilt from
an empty build folder: the lane's change took a spare flop, two NOR gates and two inverters and gave
SIGNOFF PASS (30 checks); the top's took eight gates, one of its inputs from the opposite polarity of
another since every net of that input had 8 loads, and gave SIGNOFF PASS (31 checks). Slack in ``func`` is
unchanged at both levels. Both runs wrote their rows of ``runs/signoff.csv``. Run 025 made the drill
again on a copy of a second clean build's layouts, which equal run 024's, and gave the same edited DEFs and
netlists, with every ECO figure equal to those rows (SIGNOFF PASS, 30 and 31 checks).

Physical netlist in LVS
-----------------------

``make check-physical-lvs`` runs the kit's own LVS deck on each level's filled GDS against its physical
netlist from the hand-off, converted to a CDL netlist by ``flow/physical_spice.py``. The deck cannot match
the kit's SRAMs against the kit's CDL, even with a macro alone: the CDL draws the macro's metal resistors
as ``lvsres``, which the deck extracts as ``res_metal1`` to ``res_metal3``, and the CDL's hierarchy
differs from the GDS. The check therefore holds each copy of a macro to the kit's GDS, cell by cell, reduces
it to its wiring and gives it as pins. The top keeps its lanes as cells of their own, and its netlist takes
the lane's physical netlist as a subcircuit, so the deck extracts and compares the lane once. The deck
removes circuits without devices, the macros among them, so a check of the project's own follows each
label of the lane macro's pins through the deck's extraction to the cells on its net and holds them to the
netlist. The bad cases swap the outputs of two NAND gates in each level's netlist, which the deck must
report as a mismatch, and two nets on the lane macro's first bus, which the pin check must report. Each
run of the deck is held to a time limit (40 minutes for the lane, 6 hours for the top) and to 20 GB of
memory, and fails at either.

Run 015 ran ``make -j3 check-physical-lvs`` on run 013's build d, whose final DEFs equal the release's.
The deck matched the lane's GDS against its physical netlist in 21 minutes and 0.99 GB, and the top's,
with its four lanes and the working set, in 82 minutes and 2.49 GB (63 of 63 circuits); the pin check
found every label of the lane macro's pins on its net. Each bad case gave ``Netlists don't match``, the
lane's naming exactly the two swapped cells. The pin check does not cover the working set's pins at the top, since the deck removes the
four macros as cells without devices and the first two nets of the first macro's bus there are one net.
The macros' insides are held to the kit's GDS, not to a schematic. This check is not one of ``make
signoff``'s own checks, because of its run time.

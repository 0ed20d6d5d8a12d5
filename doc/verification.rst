Verification
============

Two self-checking testbenches verify Thunderbird-IMS against the interface and the specification: ``tb/tbims_tb.sv`` drives the top ``tbims`` at its pins, and ``tb/tbims_lane_tb.sv`` drives one ``tbims_lane`` at its ports. Neither looks inside the design. The expected results are computed by the benches themselves from the stimulus they sent, so random runs need no vector files. A third, short bench (``tb/tbims_xcheck_tb.sv``) runs the top in four states from an unknown start and checks that no control output stays unknown after reset.

Every bench run is chosen by a plusarg (``+test=NAME``), ends with ``BENCH PASS`` or ``BENCH FAIL``, and has a watchdog. The runs are listed in the bench files as ``// run:`` lines, which ``designs/gen_designs.py`` copies into the design files. Runs that ask for ``+verilator+rand+reset+2`` start from random register and SRAM contents.

Scoreboards
-----------

The top bench keeps a histogram for every lane and every sequence period. An event is entered by the cycle of its time stamp: chip (cycle - S_0) / CHIP_LEN, where S_0 is the first cycle in which ``gate_out`` is high after the start, bin = chip mod 511 and period = chip div 511. Period 0 is the priming period. When a header arrives, its P selects the next P periods, and the bench computes the frame from them: K from the ``TAU_RATIO`` that stood at the frame's last boundary and the header's P, the correction of every lane and bin, the four-lane sum, the input permutation, the 512-point transform and the output permutation with negation. All 512 words are compared exactly. The header is checked field by field, the frame number against the count since the start, the overrun bit against P, the saturation flags against the correction.

At time 0 every top run computes the three frames of ``tests/cases/frame_*`` with this scoreboard and compares them with the model's words, and every lane run compares its corrector with ``tests/cases/corrector_table.hex`` and the model's corrected values.

The lane bench plays the top's part: it drives the sequence broadcast three cycles behind its own chip schedule, with a bank and a use bit for every chip, and classifies every event as the specification states (previous, current or next chip, else late). It keeps the counts of both banks, saturating at 2^32 - 1, and predicts every ``ro_data`` and ``ro_sat`` of a readout, the order of the bins and their spacing for ``tbims_pkg::CORR_MULTS``, and the number of ``stat_late`` and ``stat_sat`` pulses.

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
     - MBIST started through the TAP in mid-traffic: RUN falls, frames that had ended are sent, BUSY and DONE through the TAP and the registers, a RUN write and a second start during MBIST are ignored, acquisition restarts only on a register write and its frames are checked.
     - DR7
   * - ``mbist_fault``
     - Stuck-at faults in bank 1 of lane 2 and in working-set SRAM 2 give fail bits 5 and 10 in ``MBIST_STATUS`` (TAP) and ``MBIST_RESULT``. A ``trst_n`` pulse during a run leaves it to finish. Acquisition afterwards.
     - DR7, fail-bit map
   * - ``resets``
     - From a random start: all resets together, register reset values and IDCODE. ``rst_n`` alone while a frame is sent (``out_valid`` and ``gate_out`` low, TAP instruction kept, a register read in the first ``reg_clk`` cycle gives the reset value). ``reg_rst_n`` alone during a read. ``trst_n`` alone in the middle of a scan, IDCODE from the first ``tck`` cycle. ``rst_n`` and then ``reg_rst_n`` at each of 44 ``clk`` positions across a register write, with a new write in the first cycle after. All three together in traffic. Every reset is 250 ns, and events run in every cycle.
     - DR8, reset table, ``reg_ack`` rules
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
     - Counts set to 2^32 - 1 by BIST writes, one read as 2^32 - 2 through a read fault. Saturating increments at every distance and their ``stat_sat`` pulses. Readouts with n out of range, y at or above 2^40, n at the limit and n = 2^31 - 1.
     - Count saturation, ``ro_sat``
   * - ``corrector``
     - Counts of 0 to 64 read with K across and beyond the table, then bin j with j counts so that every table entry is used and the index rounds up at n + 0.5. Order of bins and spacing for ``CORR_MULTS``.
     - Corrector, ``CORR_MULTS``
   * - ``clear``
     - From a random start: ``lane_ready`` low for at least 512 cycles after reset, events from the first cycle after reset ignored, ``clear_start`` clears both banks, a reset during a readout.
     - DR8, DR3 at the lane
   * - ``bist``
     - March elements through port A and port B, a stuck-at-0 in bank 1 and a stuck-at-1 in bank 0, sticky fail bits and ``bist_clear``, then normal counting.
     - BIST collar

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
   make xcheck

``bench-top`` and ``bench-lane`` depend on both simulators' targets. In the four-state simulator a random start is a random two-state start of ``dut``.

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
     - 523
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
     - 1.0 s
     - under 40 s

.. list-table:: Verdicts on the RTL of this revision
   :header-rows: 1

   * - Runs
     - Verilator
     - Four-state simulator
   * - Lane, all seven
     - pass
     - pass
   * - Top, the ten runs with a zero start
     - pass
     - pass
   * - Top ``frames`` and ``resets`` (random start)
     - stop on a design assertion at the first clock edge
     - the bench passes, the run fails on design assertions
   * - ``xcheck``
     - 
     - all resets pass; without ``rst_n`` it fails (``gate_out`` unknown at 370 ns)

The design assertions that fail are not qualified by reset, so they fire on the first clock edge from a random start, before the reset has acted: ``rtl/lane/tbims_lane.sv`` line 346 in Verilator, and the immediate assertions of the summer, the framer, the working-set arbiter and the working-set collar in the four-state simulator. With a zero start, ``frames`` takes 0.4 s and ``resets`` 0.8 s, and both pass.

The sign-off tool's mutant check, run on this revision, catches 26 of 30 mutants of the lane (17 of 20 in control logic) and 26 of 30 of the top (19 of 20 in control logic). The lane runs reach 100% of the lane's lines and branches; the top's coverage waits for the random-start runs to pass.

Misses and weaknesses
---------------------

- Count saturation and ``SAT_COUNT`` need 2^32 events in a bin, so they are checked only in the lane bench, where counts are preset through the BIST port and a read fault. P at 65,535 and the wrap of the frame number are not reached.
- The ``window`` run finds the design's own decision point by bisection. It checks that the outcome changes in one place, that every trial's data is exact and that a clear 3 cycles before the boundary extends the frame, but it cannot tell by itself whether that point lies at the start of chip 510 or some cycles off.
- The enable rule around BIST enable changes (DR7) and the SRAM split of the transform (DR12) are not seen at the pins. They rest on the design's assertions.
- The fault injection names macro instances by the end of their path (``u_lane2.u_bank1.u_macro.read_word``, ``g_ws[2].u_sram.u_macro``); the two-port model tests the path inside its read function, hence the last name. In a netlist whose instance names differ, ``mbist_fault`` and the lane's ``saturation`` and ``bist`` runs inject nothing and fail.
- The lane bench classifies an event against the broadcast of the same cycle, as input registers on both imply. Its events stay one cycle away from window edges except where an edge is the point of the test.
- ``tdo`` is low outside the Shift states whether or not ``trst_n`` was applied, so the four-state check cannot show a missing TAP reset; it is shown failing only with ``rst_n`` left out.
- The TAP access after ``trst_n`` begins with three cycles of TMS low, which lead to Run-Test/Idle whether or not the TAP is still held by its synchronizer; the cycle in which the TAP leaves reset is not checked.
- ``TAU_RATIO`` writes and stops are kept away from frame ends, so the exact cycle rule for a write that meets a frame end is not tested. A ``LATE_COUNT`` clear among late events is checked within a range, not to the cycle.
- The reset sweeps step in whole ``clk`` cycles at one phase; ``reg_clk`` and ``tck`` keep one phase to ``clk`` in every run.
- An MBIST start while MBIST runs is shown to be ignored only by the run's length.

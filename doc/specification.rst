Specification
=============

Thunderbird-IMS histograms the drift times of the ions of a mobility spectrometer and deconvolves them. The ion gate is pulsed with a 511-chip maximal-length sequence, and drift time is cut into 511 bins, one for each chip. Four identical lanes, one for each segment of the multi-anode detector, count their events into two ping-pong banks of 511 bins. At the end of a frame each lane reads the finished bank out through a dead-time corrector and clears it. The top adds the four lanes, undoes the gate sequence with a 512-point Walsh-Hadamard transform and sends the spectrum out on a 64-bit stream. The block is built in IHP SG13G2 at 115 MHz as two levels: the lane partition ``tbims_lane``, hardened once and placed four times (``u_lane0`` to ``u_lane3``, west to east), and the top ``tbims``.

What is seen at the ports and registers is given in the interface page. This page gives the structure, the number formats and the internal interfaces.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CORR_MULTS``
     - 2
     - Multipliers in each dead-time corrector (1 or 2), in the package ``tbims_pkg``
   * - ``BINS``
     - 511
     - Drift bins, chips in a sequence period
   * - ``MIN_CHIP_LEN``
     - 8
     - Shortest chip in ``clk`` cycles

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Event time, chip start, chip length
     - 24-bit unsigned TDC units, compared modulo 2^24
   * - Bin count n
     - 32-bit unsigned, saturating at 2^32 - 1
   * - ``TAU_RATIO``
     - 0.24 unsigned fraction
   * - K
     - ``K_MANT`` (24-bit) · 2^-(24 + ``K_SHIFT``), ``K_SHIFT`` 0 to 16
   * - Table entry R[i]
     - Q1.23 unsigned, 24 bits, 512 entries
   * - Corrected value
     - Q32.8 unsigned, 40 bits, saturating at 2^40 - 1
   * - Four-lane sum
     - 42-bit unsigned
   * - Working-set value
     - 53-bit two's complement in a 64-bit word
   * - Spectrum word
     - 64-bit two's complement, 256 times the deconvolved count, in units of 2^-8

Dead-time correction
--------------------

Each count n is scaled by 1 / (1 - n K), with K = tau / t, where tau is the detector's dead time and t the live time of one bin over the frame, P periods of one chip. The register ``TAU_RATIO`` holds tau / (chip length), so frame control divides it by P at every frame end. It forms Q = floor(TAU_RATIO · 2^16 / P) (40 bits, with P the header's 16-bit saturating count) with a sequential divider. With e the bit length of Q, ``K_MANT`` = Q >> (e - 24) and ``K_SHIFT`` = 40 - e when e > 24, and otherwise ``K_MANT`` = Q and ``K_SHIFT`` = 16.

The corrector then takes, for each bin:

1. the table index i = (n · K_MANT + 2^(13 + K_SHIFT)) >> (14 + K_SHIFT), that is n K rounded to the nearest step of 1/1024;
2. R[i] = floor((2^34 + (1024 - i)) / (2 (1024 - i))), the value 2^23 / (1 - i / 1024) rounded, held as a constant table in logic, so R[0] = 2^23 and a count passes unscaled when K is zero;
3. the corrected value y = (n · R[i]) >> 15.

The table covers n K below 511.5 / 1024. A bin with i ≥ 512 is out of range and gives 2^40 - 1. A value y ≥ 2^40 saturates to 2^40 - 1. The bin's saturation flag ``ro_sat`` is raised for either, and for n = 2^32 - 1.

Transform
---------

The measured histogram of bin j is y_j = Σ_k c_{(j-k) mod 511} x_k, where x is the drift spectrum and c the gate sequence. Its inverse is 256 x = (2 S^T - J) y. The sequence's state s_k and a second sequence a_j make c_{(j-k) mod 511} equal to the parity of a_j & b_k, with b_k = s_{-k}, so that (2 S^T - J) y is the negative of a Walsh-Hadamard transform taken at permuted indices. Both permutations are stepped as LFSRs and need no table.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - Input permutation
     - Bin j is written to transform index a_j, with a_0 = 9'h100 and a_{j+1} = (a_j >> 1) ^ (a_j[0] ? 9'h110 : 0). Index 0 is written with zero.
   * - Transform
     - W[b] = Σ_a (-1)^popcount(a & b) z[a], in 9 radix-2 stages. Stage s (0 to 8) pairs indices i and i ^ (1 << s) and writes p + q to the lower index and p - q to the upper one.
   * - Output permutation
     - Spectrum word k + 1 is -W[b_k], with b_0 = 9'h1FF and b_{k+1} = {b_k[0] ^ b_k[5], b_k[8:1]}.

The working set is four single-port 512x64 SRAMs in two pairs, A (SRAMs 0 and 1) and B (SRAMs 2 and 3). Index i lives in the SRAM of its pair given by the parity of all nine bits of i, at word address {1'b0, i[8:1]}. The two operands of a butterfly differ in one bit, so they always lie in different SRAMs. The summer writes pair A. Stage 0 reads pair A and writes pair B, stage 1 reads B and writes A, and so on, so stage 8 leaves the result in pair B, which the framer reads. A butterfly is read and written in one cycle, and each stage waits only for the last writes of the stage before it to leave the single-port SRAMs, so the transform takes about 2,340 cycles.

Lane
----

The lane contains the input registers, the event stage, the accumulator with its two banks, the readout-and-clear sequencer, the dead-time corrector, the lane configuration, the BIST collar and the wrappers of its SRAMs, clock gates and reset synchronizer. Every input is captured by a register and every output is driven by one.

.. list-table:: Lane ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock and reset, the reset synchronized again in the lane
   * - ``ev_time``, ``ev_valid``
     - 24, 1
     - in
     - Event from the top's pin register
   * - ``seq_valid``
     - 1
     - in
     - The gate sequence runs, and the fields below are valid
   * - ``seq_chip``
     - 9
     - in
     - Index of the current chip
   * - ``seq_start``
     - 24
     - in
     - TDC time at which the current chip began, ``TIME_OFFSET`` included
   * - ``seq_length``
     - 24
     - in
     - Chip length in TDC units
   * - ``seq_banks``
     - 6
     - in
     - {use, bank} of the next, current and previous chip, next in bits 5:4. Use = 0 drops the chip's events.
   * - ``ro_start``, ``ro_bank``
     - 1, 1
     - in
     - Pulse: read out and clear bank ``ro_bank``
   * - ``clear_start``
     - 1
     - in
     - Pulse: clear both banks
   * - ``ro_valid``, ``ro_bin``, ``ro_data``, ``ro_sat``
     - 1, 9, 40, 1
     - out
     - Corrected bin
   * - ``lane_ready``
     - 1
     - out
     - No clear and no readout is running
   * - ``cfg_enable``
     - 1
     - in
     - Lane enabled, static during a run
   * - ``cfg_k_mant``, ``cfg_k_shift``
     - 24, 5
     - in
     - K of the frame being read out, stable from ``ro_start`` to the last bin
   * - ``stat_late``, ``stat_sat``
     - 1, 1
     - out
     - Pulse for each late event and for each saturating increment
   * - ``bist_*``
     - 
     - in
     - MBIST command: ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_port``, ``bist_addr`` (9), ``bist_wdata``, ``bist_check``, ``bist_expect``, ``bist_clear``
   * - ``bist_fail``
     - 2
     - out
     - Sticky fail bit of bank 0 and bank 1
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 4, 4
     - in, out
     - Scan, four segments

The sequence broadcast, ``ro_start``, ``ro_bank`` and ``clear_start`` reach every lane through the same number of registers, so the four lanes deliver bin k in the same cycle.

Event stage. The event time t is compared with the current chip's start s and length L as d = t - s, a signed 24-bit difference. The event takes the previous chip for -L ≤ d < 0, the current chip for 0 ≤ d < L and the next chip for L ≤ d < 2L, each with the chip's own bin and bank. Outside that window it is late. The broadcast and the event arrive with delays that differ by less than a chip, so an event always falls in one of the three chips. Each chip carries its own bank, so a chip boundary that is also a frame boundary sends each event to its own frame.

Accumulator. Each bank is a two-port 512x32 SRAM (``RM_IHPSG13_2P_512x32_c2_bm_bist``). Port A reads and port B writes. In clock edges after the lane's input register (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 1
     - Bin, bank and valid registered by the event stage
   * - 2
     - Read address taken by the SRAM
   * - 3
     - Read data registered in flops placed at the DOUT pins
   * - 4
     - Forwarded or read value plus one, saturating, taken by the write port

A read taken at edge n sees every write up to edge n - 1 and misses the writes taken at edges n and n + 1, since the macro has no conflict handling. Those are the writes of the two events ahead. The increment therefore selects, by a 9-bit bin compare qualified by the bank, the value written one cycle earlier, else the value written two cycles earlier, else the registered read data. One event a cycle to the same bin is counted exactly. Counted from the top's pin register the event is written at edge 5, within the required six.

An event's read is made only when its count will come from the array. When the event one stage ahead or the event two stages ahead holds the same bin and bank, one of the two forwards will select the count, so the read is not made (this compares the same registers that the forwards compare two cycles later). At the lane bench's workload this leaves 0.19 of the 0.88 reads per cycle, the reads that the function needs. The registered read data then holds its earlier value, which no later stage takes.

Readout and clear. On ``ro_start`` the sequencer reads bins 0 to 510 of the bank through port A and writes zero to each through port B after it has been read. With ``CORR_MULTS`` = 2 a bin leaves the corrector every cycle, and with 1 every second cycle. Bin 0 leaves 13 cycles after the lane registers ``ro_start``, for either setting and any data. After reset, and on ``clear_start``, both banks are cleared, all 512 words, and ``lane_ready`` is low until they are: 515 cycles after reset and 513 after ``clear_start``. Memory enables stay low in the cycle after ``bist_en`` falls, so a ``clear_start`` in that cycle leaves word 0 of each bank uncleared. The MBIST controller issues its clear 23 cycles later.

Corrector. The first multiply gives n · K_MANT and the table index, the second n · R[i]. With ``CORR_MULTS`` = 2 each has its own 32x24 multiplier. With 1 they share one. The multipliers are pipelined for the clock, and the corrector's clock is gated when no readout runs.

BIST collar. While ``bist_en`` is high the collar holds the macros' BIST enables high and drives the BIST pins of the selected port of both banks from registers: the command's enable, write and read strobes, address, and the data bit on every data and mask pin. ``bist_check`` goes with a read command and compares that read's data with ``bist_expect`` on all 32 bits, a fixed number of cycles later. A mismatch sets the bank's sticky fail bit, and ``bist_clear`` clears both. The flops that take port B's read data for the compare are clocked through a gate of their own, opened only in the cycle before a compare, so they hold in functional use. ``bist_en`` may change only while no event is in the lane's pipeline, three cycles after the last accepted event at the least, as the top's MBIST start ensures: an event whose read falls in the BIST hold would otherwise take a stale count (in every release), and an assertion in the accumulator reports it.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Sequence generator
     - LFSR, chip timer, time base and ``gate_out``. Drives the sequence broadcast.
   * - Frame control
     - Start, stop, priming period, the swap decision, frame extension, the K divider, ``ro_start`` and ``clear_start``
   * - Four-lane summer
     - Adds the lanes' bins and writes the sum to pair A at the input-permuted index, and zero to index 0
   * - Transform engine
     - Nine stages on the working set, one butterfly a cycle
   * - Output framer
     - Header and 511 words from pair B at the output-permuted index, through the output register and a four-entry buffer, one word a cycle while ``out_ready`` is high
   * - Register block
     - Core-domain registers behind the register-port synchronizers
   * - TAP
     - IEEE 1149.1 controller with IDCODE, BYPASS, MBIST_START and MBIST_STATUS
   * - MBIST controller
     - March C- on all 12 macros through their BIST ports

Frame control issues ``ro_start`` for a finished bank when all of these hold: one chip length plus 16 cycles have passed since the frame's last chip ended, so no event write to that bank is in flight; K has been divided; and the transform of the previous frame has finished, so pair A is free. The transform's first stage writes pair B, so it waits until the framer has read the last word of the previous spectrum. The summer may fill pair A meanwhile.

The swap decision is taken at the start of chip 510 of each period that could end the frame: the frame ends at the boundary if the other bank has been read out and cleared. The held decision gives both the next chip's bank in the broadcast and the boundary, so every event of chip 0 goes to the new frame.

MBIST. A start from the TAP acts as a stop. Once the datapath has sent every finished frame and the lanes are idle, the controller drops every memory enable, raises the BIST enables one cycle later, runs March C- through port A of the lanes' macros and the single port of the working set, then through port B of the lanes' macros, and drops the BIST enables with every memory enable low in the cycle before and after. It then has the lanes clear both banks. The ``tck`` and ``reg_clk`` crossings are two-flop synchronizers on a request and an acknowledge. The register request's fields and the read data are held from before the request rises until its acknowledge has crossed back, and have no reset, so a reset of either side cannot change them while the other side takes them. The MBIST status crosses into ``tck`` through a synchronizer and a copy that takes a value only once two samples agree.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 8.695 ns, ``reg_clk`` 40 ns, ``tck`` 50 ns, asynchronous to each other
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``reg_clk`` 40 ns from one tester edge, ``tck`` 50 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - as ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - ``mbist``
     - as ``func``, with the BIST paths into every macro timed at 8.695 ns
     - ``test_mode`` = 0, ``scan_en`` = 0

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``tbims_clock_gate``, with ``scan_en`` on the gate's test input. SRAMs, clock gates and synchronizers are instantiated only through their wrappers.

RTL freeze
----------

The RTL is frozen at commit 2ae7f15, on which the lane's whole sign-off run passed and the top's was run. Coverage joins CI from that commit on. A later change to the RTL needs a reason from a report, a review finding or a failing test, and its commit and run record name it.

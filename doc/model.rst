Reference model
===============

The reference model (``model/tbims_model.py``) computes what Thunderbird-IMS does to a frame, bit for bit, in plain Python integers. It covers the gate sequence, the classification of event times into drift bins, the two count banks of a lane, the dead-time corrector, the four-lane summer, both index permutations, the Walsh-Hadamard transform in the working-set SRAMs and the output framer. It has no notion of cycles. The testbench takes its expectations from the vectors that the model writes, and the figures of the specification for the corrector and the transform come from it.

Functions
---------

.. list-table::
   :header-rows: 1

   * - function
     - unit it stands for
   * - ``gate_step``, ``gate_states``, ``gate_chips``
     - sequence generator (LFSR state and chip value)
   * - ``classify``, ``Lane``
     - event stage and accumulator
   * - ``divide_k``
     - divider in frame control
   * - ``reciprocal_table``, ``table_index``, ``correct``
     - dead-time corrector
   * - ``lane_sum``
     - four-lane summer
   * - ``input_addresses``, ``output_indices``
     - input and output address generators
   * - ``WorkingSet``, ``load``, ``transform``
     - working-set SRAMs and transform engine
   * - ``header``, ``spectrum_words``
     - output framer
   * - ``run_frame``
     - one frame from raw lane counts to the 512 output words

Sequence and binning
--------------------

The gate LFSR starts at 9'h1FF on chip 0 and steps as ``{s[7:0], s[8] ^ s[4]}``. The chip value is ``s[8]``, and the sequence has period 511 with 256 open chips. An event is counted in the bin of the chip in whose window it arrives, so a drift spectrum x gives the histogram y = P S x after P periods, where S[j][k] = c[(j - k) mod 511].

``classify`` takes the broadcast of the current chip (index k, start s, length L and the banks of the previous, current and next chip). It forms ``(t - s + L) mod 2^24`` and selects the previous, current or next chip for offsets below L, 2L and 3L. A larger offset means the event lies outside the window from s - L to s + 2L, and it is dropped as late. The window is unambiguous only while 3L is at most 2^24 TDC units (L at most 5,592,405 units, or 699,050 cycles with three fine bits). With L = 6,000,000 an event one unit before s - L is taken as the next chip.

``Lane.count`` stops a count at 2^32 - 1 and returns the stat_sat pulse when an event arrives at a bin that already holds that value. ``Lane.readout`` returns a bank and clears it.

Dead-time correction
--------------------

At the end of a frame the divider forms Q = floor(TAU_RATIO * 2^16 / P) and normalizes it to K_MANT (24 bits) and K_SHIFT (0 to 16), which the lanes receive. For each count n the corrector works as follows:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - table index
     - i = (n * K_MANT + 2^(13 + K_SHIFT)) >> (14 + K_SHIFT)
   * - out of range
     - i >= 512 gives 2^40 - 1 and ro_sat
   * - reciprocal
     - R[i] = floor((2^34 + d) / (2 d)) with d = 1024 - i, unsigned Q1.23
   * - corrected value
     - (n * R[i]) >> 15, unsigned Q32.8, saturated at 2^40 - 1 with ro_sat
   * - ro_sat
     - out of range, value saturated, or n = 2^32 - 1

The table index is 1024 n K rounded to the nearest integer, and R[i] is the reciprocal at that point. R[0] is exactly 2^23, so with TAU_RATIO = 0 every count passes unscaled (n = 1000 gives 256,000). An earlier form of the table took the reciprocal at the centre of each interval of a truncated index, which gave R[0] = 8,392,706 and scaled every count by 1.000488 when no correction was asked for. Both forms have the same worst error, half a table step.

K is truncated from the exact tau / t by the floor in Q. Below Q = 2^24 this error in n K reaches n * 2^-40, which passes half a table step (2^-11) once n exceeds 2^29. For TAU_RATIO = 13, P = 1000 and n = 633,000,000 the model gives Q = 851 (exact 851.968), i = 502 and 317,887,256,744, which is 0.049% below the exact 318,044,642,106. Such counts need a chip of more than 633,000 cycles, so the error stays within the table's bound in practical frames.

Deconvolution
-------------

The summer adds the four corrected values of a bin into a 42-bit sum z and writes bin j to transform index a_j, with a_0 = 9'h100 and a_(j+1) = (a_j >> 1) ^ (a_j[0] ? 9'h110 : 0). Index 0 is written with zero. The transform runs 9 radix-2 stages. Stage s pairs i with i ^ (1 << s), writing p + q to the lower index and p - q to the upper one, and values are kept as 53-bit signed numbers in 64-bit words.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - SRAM of index i in a pair
     - XOR of the nine bits of i
   * - word address
     - ``{1'b0, i[8:1]}``
   * - pair A (SRAMs 0 and 1)
     - written by the summer, read by the even stages
   * - pair B (SRAMs 2 and 3)
     - read by the odd stages, written by stage 8, read by the framer

Output word k + 1 is -W[b_k], with b_0 = 9'h1FF and b_(k+1) = ``{b_k[0] ^ b_k[5], b_k[8:1]}``. Because parity(a_j & b_k) equals c[(j - k) mod 511] for every pair, this is (2 S^T - J) z, which is 256 S^-1 z. A frame built from y = S x therefore gives 256 x. Since the lane values carry 8 fraction bits, a spectrum word divided by 2^16 is the deconvolved count.

Output frame
------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - [63:48]
     - 16'hB1D5
   * - 0
     - [47:32]
     - frame number, 0 for the first frame after a start, wrapping
   * - 0
     - [31:16]
     - P, periods accumulated, saturating at 65,535
   * - 0
     - [15]
     - overrun (frame extended beyond FRAME_SEQS periods)
   * - 0
     - [14:11]
     - per-lane ro_sat seen in this frame, bit 11 for lane 0
   * - 0
     - [10:0]
     - zero
   * - 1 to 511
     - [63:0]
     - -W[b_k] as a sign-extended two's-complement value

Test vectors
------------

``model/gen_vectors.py`` writes the vectors into ``tests/cases/`` and ``make vectors`` rebuilds them. Each file opens with a ``//`` comment line, which ``$readmemh`` skips, and holds one hexadecimal value a line. The testbench reads them without DPI.

.. list-table::
   :header-rows: 1

   * - file
     - entries
     - content
   * - ``corrector_table.hex``
     - 512 x 24 bits
     - R[i]
   * - ``frame_N_config.hex``
     - 8 x 32 bits
     - TAU_RATIO, P, FRAME_SEQS, frame number, overrun, K_MANT, K_SHIFT, lane flags of the header
   * - ``frame_N_counts.hex``
     - 2048 x 32 bits
     - raw count of entry 512 * lane + bin, as loaded into the bank (bin 511 unused)
   * - ``frame_N_corrected.hex``
     - 2048 x 41 bits
     - ro_sat in bit 40 and ro_data in bits 39:0, same order
   * - ``frame_N_sums.hex``
     - 511 x 42 bits
     - four-lane sum of each bin
   * - ``frame_N_words.hex``
     - 512 x 64 bits
     - header and spectrum words in output order

The three frames are meant to run in a row, numbered 0 to 2 after a start.

.. list-table::
   :header-rows: 1

   * - frame
     - TAU_RATIO, P
     - K_MANT, K_SHIFT
     - data
     - header flags
   * - 0
     - 1678, 4
     - 13,746,176, 15
     - median count 4,737 (i = 121), one bin each at i = 300, 505 and 511, one out of range (i = 530) and one at 2^32 - 1
     - lanes 1 and 2
   * - 1
     - 0, 5 (overrun)
     - 0, 16
     - median count 5,362, the largest count whose value does not saturate (4,292,870,144) and the next one, one at 2^32 - 1
     - lanes 2 and 3, overrun
   * - 2
     - 100, 4
     - 1,638,400, 16
     - high rate throughout, i = 239 to 361, spectrum peaks well above the baseline
     - none

Frame 0 uses the normalized branch of the divider and frame 2 the unnormalized one. The readers in Poppy, Verilator and Icarus Verilog were seen to load all six kinds of file with the same values.

Check
-----

``model/check_model.py`` checks the model against independent arithmetic and exits non-zero on any mismatch. ``make model-check`` runs it, then runs it again with ``--mutate``, which exchanges bins 200 and 201 in the input order and must fail, and finally compares the files in ``tests/cases/`` with a fresh generation. The whole target takes about 3 s.

.. list-table::
   :header-rows: 1

   * - check
     - method
     - result (seed 1)
   * - gate sequence
     - LFSR run for 1,023 steps
     - period 511, 256 open chips
   * - permutations
     - both orders stepped, parity(a_j & b_k) against c[(j - k) mod 511] for all 261,121 pairs
     - both close after 511 steps, no mismatch
   * - matrix inverse
     - S (2 S^T - J) in integers, and a floating-point inverse of S
     - 256 I exactly, float inverse within 1.4e-13
   * - deconvolution
     - 8 frames with y = S x and x below 2^32, 8 frames of random 42-bit sums
     - 256 x and (2 S^T - J) z exactly
   * - transform
     - 9 stages against the 512 x 512 Hadamard matrix
     - equal
   * - frame
     - lane counts with a saturated bin, P = 70,000, frame number 65,539
     - header fields, P = 65,535, frame 3, flags of lanes 1 and 3, 512 words
   * - working set
     - log of 2,304 butterflies
     - operands and results in different SRAMs of the right pair, 512 distinct words written per stage
   * - value range
     - every sum at 4 (2^40 - 1), all stages in unbounded integers
     - 52-bit signed at most, 53 bits kept
   * - divider
     - 2,037 pairs of TAU_RATIO and P
     - K_MANT below 2^24, K_SHIFT 0 to 16, truncation within one unit
   * - table
     - R[i] against 2^23 / (1 - i / 1024)
     - within 0.5 LSB, R[0] = 8,388,608, R[511] = 16,744,512
   * - corrector
     - 20,004 counts against 256 n / (1 - n K) in floating point
     - within the table's bound (0.9991 of it at worst), 971 ppm at worst for n of 2^16 or more, 2,899 out of range, 744 saturated
   * - accumulator
     - bank at 2^32 - 2, three increments
     - stops at 2^32 - 1, stat_sat twice, readout clears its own bank
   * - events
     - 46,848 events of a sparse spectrum over two periods, with the time base across the 2^24 wrap and the broadcast one chip early or late
     - bank histogram equal to P S x, all 2,392 events two chips away dropped

The bound of the corrector check is 2^-11 / (1 - (i + 0.5) / 1024) of the exact value, half a table step at the worst end of the rounded index,, plus n / 2^16 for the rounding of R and one LSB for the final shift. The check does not cover cycle timing, the same-bin forwarding path, overrun handling in frame control or the output handshake. Those belong to the testbench.

Interface
=========

Thunderbird-IMS is seen from outside through five interfaces: four event inputs, the output stream, the gate pulse, the register port and the test ports (TAP and scan). This page gives what each port does, the register map, the frame format and the outcome wherever two requests can meet. The numbers here are the ones that the testbench checks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 115 MHz. Pin in the middle of the south edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``clk``.
   * - ``reg_clk``
     - in
     - Register port clock, 25 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, released through a synchronizer on ``reg_clk``.
   * - ``tck``
     - in
     - TAP clock, 20 MHz, asynchronous to ``clk`` and ``reg_clk``.
   * - ``trst_n``
     - in
     - TAP reset, active low, released through a synchronizer on ``tck``.

The three clocks are asynchronous to each other. In test mode (``test_mode`` = 1) every reset is taken from its port directly, bypassing its synchronizer, so the tester controls it.

Each reset must be held low for at least 250 ns. At the rated frequencies that is 28.75 periods of ``clk``, 6.25 of ``reg_clk`` and 5 of ``tck``, enough for every synchronizer and handshake that the reset must clear, as listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n`` alone
     - Every register of the ``clk`` domain: the lanes, both banks (cleared again by the lanes after release), the sequence generator, frame control, the datapath and the output stream (``out_valid`` falls), the register block (all settings return to their reset values) and the MBIST controller. An access that the core took before the reset can still be acknowledged at one of the first three rising edges of ``reg_clk`` after ``rst_n`` falls, and a write acknowledged so has been cleared by the reset. After that ``reg_ack`` stays low until the core has left reset, and a request that is still held then completes on the core's reset values. An MBIST run in progress is aborted. A start that is crossing from the TAP runs after the core has left reset, or not at all.
     - The ``reg_clk`` front end, the TAP and its instruction.
   * - ``reg_rst_n`` alone
     - The ``reg_clk`` front end: ``reg_ack`` falls, a request in flight is abandoned. A write whose request had already crossed into the core completes there, whole, and changes nothing else; otherwise it is lost. The master must start again after the reset.
     - Every core register and setting, acquisition in progress, the TAP.
   * - ``trst_n`` alone
     - The TAP: controller to Test-Logic-Reset, instruction register to IDCODE, the MBIST start request low. A start that is still crossing into the core is carried out or dropped.
     - An MBIST run already started completes. Its result stays readable.

No port accepts a transfer while the logic behind it is in reset. ``reg_ack`` does not rise while the register front end is in reset, nor while the core is in reset apart from the three edges given above. An acknowledge that was already high when the core reset began stays high until ``reg_req`` falls, so an access is never acknowledged twice. Events are ignored while their lane is in reset and while it clears its banks after reset (about 520 cycles); ``STATUS.LANES_READY`` rises when all four lanes have finished.

Event inputs
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``evN_time`` (N = 0 to 3)
     - 24
     - TDC time of the event, for the detector segment of lane N
   * - ``evN_valid``
     - 1
     - One event in this cycle

Each lane accepts one event in every cycle, including a hit to the same bin in every cycle. There is no back-pressure. An event time is 24 bits: the upper bits count ``clk`` cycles and the lower ``TIME_FINE`` bits (0 to 7) are the TDC's fine time.

Time base. The core counts ``clk`` cycles from reset. Let E0 be the first rising edge of ``clk`` at which the ``rst_n`` synchronizer's first stage samples ``rst_n`` high. The cycle that begins at edge E0 + n is cycle n, and the ideal TDC time of cycle n is T(n) = n · 2^TIME_FINE mod 2^24. A TDC whose counter is restarted by ``rst_n`` and counts ``clk`` edges from E0 matches T(n). Any remaining fixed difference between the TDC and T is written to ``TIME_OFFSET``: an event whose time is t is binned as if its ideal time were t - TIME_OFFSET.

Binning. After a start, chips follow each other without gaps. Chip k occupies the cycles S_k to S_k + CHIP_LEN - 1, and its window in TDC time is [T(S_k) + TIME_OFFSET, T(S_k + CHIP_LEN) + TIME_OFFSET). An event is counted in the drift bin equal to the index (0 to 510) of the chip whose window holds its time, and in the frame to which that chip belongs. Comparisons are modulo 2^24, so CHIP_LEN · 2^TIME_FINE must be below 2^22.

An event must reach its pins at most 2 cycles after the cycle whose ideal time its time stamp is in. Such an event is always counted. An event is compared with chip k, the chip of the cycle in which the event is at its pins. It is late when its time lies outside the windows of chips k - 1, k and k + 1: it is dropped and counted in ``LATE_COUNT``. Events in the priming period are dropped without being counted, but late ones are counted in ``LATE_COUNT``. Events while the gate is stopped and events of a disabled lane (``LANE_ENABLE``) are dropped without being counted anywhere.

Gate pulse
----------

``gate_out`` carries the gate sequence. It is high in the cycles of every chip k whose sequence bit c_k is 1, that is in cycles S_k to S_k + CHIP_LEN - 1, and low otherwise, and low while acquisition is stopped. The sequence comes from a 9-bit LFSR s with s_0 = 9'h1FF and s_{k+1} = {s_k[7:0], s_k[8] ^ s_k[4]} (x^9 + x^5 + 1), and c_k = s_k[8], with period 511. Every sequence period starts with chip 0, for which c_0 = 1, so ``gate_out`` rises at the start of each period.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``out_data``
     - 64
     - Frame word
   * - ``out_valid``
     - 1
     - ``out_data`` holds a word
   * - ``out_ready``
     - 1
     - The receiver takes the word

A word is transferred in each cycle in which ``out_valid`` and ``out_ready`` are both high. ``out_valid`` and ``out_data`` are held until then. ``out_ready`` may change in any cycle and may stay low for any time. The stream is never reordered, and no word is sent twice or dropped.

A frame is 512 words: a header, then the 511 spectrum words in drift-bin order.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - 16'hB1D5
   * - 47:32
     - Frame number, 0 for the first frame after a start, wrapping
   * - 31:16
     - P, the number of sequence periods accumulated in the frame, saturating at 65,535
   * - 15
     - Overrun: P is larger than ``FRAME_SEQS``
   * - 14:11
     - Saturation seen in the frame, one bit for each lane (bit 11 is lane 0): a count or a corrected value of that lane saturated
   * - 10:0
     - Zero

Spectrum word k + 1 (k = 0 to 510) is 256 times the deconvolved value of drift bin k, exactly, as a two's-complement 64-bit number in units of 2^-8 counts. The computation is given in the specification (Transform).

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``reg_req``
     - 1
     - Request
   * - ``reg_we``
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - Byte address
   * - ``reg_wdata``
     - 32
     - Write data
   * - ``reg_rdata``
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - 1
     - Acknowledge

The port is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The master then lowers ``reg_req``, and ``reg_ack`` falls after it. The master raises ``reg_req`` again only after ``reg_ack`` has fallen. A write has taken effect in the core when ``reg_ack`` rises. Addresses are decoded on bits 15:2, and bits 1:0 are ignored. An unmapped address reads zero and ignores writes, and is acknowledged like any other. Bits outside a register's fields read 0, and writes to them are ignored.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x7B1D0100
     - Block identifier and version
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] RUN. Writing 1 while it is 0 starts acquisition, writing 0 stops it. MBIST clears it, and writes to it are ignored while ``MBIST_BUSY`` is high, the wait for the datapath included.
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] RUNNING (gate sequence on), [1] LANES_READY (no lane clears or reads out, and none is about to; free while ``MBIST_BUSY`` is high), [2] PRIMING, [3] MBIST_BUSY, [4] MBIST_DONE, [5] MBIST_FAIL (any fail bit), [6] OVERRUN (set when an extended frame ends, sticky, write 1 to clear)
   * - 0x000C
     - ``CHIP_LEN``
     - RW
     - 64
     - [15:0] chip length in ``clk`` cycles, 8 to 65,535. A smaller value is stored as 8.
   * - 0x0010
     - ``FRAME_SEQS``
     - RW
     - 1
     - [7:0] sequence periods in a frame, 1 to 255. Zero is stored as 1.
   * - 0x0014
     - ``TIME_FINE``
     - RW
     - 0
     - [2:0] fine bits of the event time
   * - 0x0018
     - ``TIME_OFFSET``
     - RW
     - 0
     - [23:0] TDC time minus ideal time
   * - 0x001C
     - ``TAU_RATIO``
     - RW
     - 0
     - [23:0] dead time divided by the chip length, as a fraction of 2^24
   * - 0x0020
     - ``LANE_ENABLE``
     - RW
     - 0xF
     - [3:0] one bit for each lane
   * - 0x0024
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames whose last word has been sent, wrapping
   * - 0x0028
     - ``LATE_COUNT``
     - RW
     - 0
     - Late events of all lanes, saturating at 2^32 - 1. Any write clears it, and wins over an increment in the same cycle.
   * - 0x002C
     - ``SAT_COUNT``
     - RW
     - 0
     - Saturating increments of all lanes, saturating at 2^32 - 1. Any write clears it, and wins over an increment in the same cycle.
   * - 0x0030
     - ``MBIST_RESULT``
     - RO
     - 0
     - [11:0] fail bit of each macro, [16] DONE, [17] BUSY
   * - 0x0034
     - ``DECONV_CYCLES``
     - RO
     - 0
     - [15:0] cycles of the last transform, from its first read to its last write

``CHIP_LEN``, ``FRAME_SEQS``, ``TIME_FINE``, ``TIME_OFFSET`` and ``LANE_ENABLE`` are taken when acquisition starts. A write to them while acquisition runs changes the register at once and the behaviour at the next start. ``TAU_RATIO`` is taken at the end of each frame, for that frame's correction. A write counts for the frame if the core has taken it before the cycle in which the frame ends, and for the next frame otherwise. The core takes a write two to four ``reg_clk`` cycles before ``reg_ack`` rises, so a write acknowledged before the frame end counts for that frame, one acknowledged four or more ``reg_clk`` cycles after it counts for the next, and one in between counts for either.

Acquisition
-----------

Writing RUN = 1 starts acquisition as soon as ``LANES_READY`` is high. The gate sequence starts with chip 0, and the first sequence period primes the drift tube: its events are dropped, so that the first frame holds the ions of a periodic gate. ``STATUS.PRIMING`` is high during that period. Frame 0 starts at the next sequence boundary and ends after ``FRAME_SEQS`` periods.

A frame ends at a sequence boundary only when the other bank has been read out and cleared. The decision is taken at the start of chip 510 of each period that could end the frame, and holds for that boundary. If the other bank is not clear, the frame is extended by one period and the decision is taken again at the next period's chip 510. An extended frame has P larger than ``FRAME_SEQS`` and its overrun bit set, and ``STATUS.OVERRUN`` is set. Its correction uses the true P, so it stays exact.

Writing RUN = 0 stops the gate at once. The frame in progress is discarded, and events still in flight are dropped, including those of a frame that ended in the last two cycles before the stop. Frames that have already ended are read out, transformed and sent. The lanes then clear both banks, and ``LANES_READY`` rises again when they have finished.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Events to the same bin in consecutive cycles, or at distance 2, 3 or 4
     - Every event is counted exactly.
   * - Event time on the last cycle of a chip, or of a frame
     - Counted in that chip's bin and frame. An event on the first cycle of the next frame goes to the new frame.
   * - A count reaches 2^32 - 1
     - Further events leave it at 2^32 - 1 and each is counted in ``SAT_COUNT``. The frame's saturation bit for the lane is set.
   * - Register write to a setting while a frame runs
     - As given under Register map.
   * - Register access while the core is in reset
     - ``reg_ack`` stays low until the core has left reset, then the access completes on the core's reset values.
   * - Frame end while the previous frame is still read out, transformed or sent
     - The frame is extended by whole periods (overrun), as above.
   * - ``out_ready`` held low
     - The stream waits. A later spectrum never overwrites one that is still being sent: the next frame's transform starts only after the framer has read the last word of the previous spectrum.
   * - MBIST started during acquisition
     - As for RUN = 0, then MBIST runs once the datapath has sent every finished frame. After MBIST the lanes clear both banks, RUN stays 0, and acquisition restarts only on a register write.
   * - MBIST start while MBIST runs
     - Ignored.
   * - ``RUN`` = 1 written as MBIST ends
     - Ignored or taken; ``CONTROL.RUN`` reads which.
   * - ``RUN`` = 0 written while a start waits for ``LANES_READY``
     - The start is cancelled.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The instruction register captures 4'b0001, and a new instruction takes effect on the falling edge of ``tck`` in Update-IR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 4'b0001
     - 32 bits, 0x1B1D5001 (selected after reset). ``tdo`` changes on the falling edge of ``tck`` and is low outside the Shift states.
   * - ``MBIST_START``
     - 4'b1000
     - 1 bit, captures 0. A 1 starts MBIST from the falling edge of ``tck`` in Update-DR, and ``tck`` may stop there.
   * - ``MBIST_STATUS``
     - 4'b1001
     - 14 bits, captured at Capture-DR: [11:0] fail bit of each macro, [12] DONE, [13] BUSY. A change in the controller reaches Capture-DR four to five periods of ``tck`` later.
   * - ``BYPASS``
     - 4'b1111, and every other code
     - 1 bit

Fail bits: bit 2i is bank 0 of lane i, bit 2i + 1 is bank 1 of lane i, and bits 8 to 11 are the working-set SRAMs 0 to 3. MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; either r0) with solid backgrounds, through port A and then port B of each two-port macro and through the single port of each working-set macro. It takes about 10,300 ``clk`` cycles when the block is idle.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``test_mode``
     - 1
     - 1 in every scan mode. Bypasses the reset synchronizers.
   * - ``scan_en``
     - 1
     - 1 to shift, 0 to capture. It also opens every clock gate through its test input.
   * - ``scan_in``
     - 16
     - Chain inputs
   * - ``scan_out``
     - 16
     - Chain outputs

In functional use ``test_mode`` and ``scan_en`` are held at 0. The chains, their lengths and lockup latches are listed in the scan chain definition that comes with the netlist.

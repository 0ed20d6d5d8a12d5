Run 016: stuck-at patterns and coverage of the release 1.3 netlists
===================================================================

``dft/atpg.py`` ran on the final netlists of release 1.3 (run 014's hand-off) with the scan chain definition
of the same layouts, before any design change, to find what holds the coverage down. The figures below
are the run at 6 threads (14 minutes); a second run at 4 threads, with other runs on the machine, gave the
same table in 20 minutes 15 seconds at a peak of 4.36 GB.

quaigh on the whole model
-------------------------

The capture model written as one ``.bench`` network has 7,919 inputs, 7,098 outputs and 359,638 gates.
quaigh 0.0.5 counted 429,924 faults of its own after removing equivalent ones. Its random patterns ended
after 192 patterns at 64%, and it then built and solved one SAT problem over the whole network for each
fault left, about three a second. After 20 minutes it stood at 65% and was stopped::

   Analyzing network with 7919 inputs, 7098 outputs, 2002356 faults, 429924 unique faults
   Generated 192 random patterns, detecting 275115/429924 faults (63.99% coverage)
   Detection progress:  65%|...| [19:58<10:51, patterns=192 unobservable=3466]
   Elapsed (wall clock) time (h:mm:ss or m:ss): 20:00.05
   Maximum resident set size (kbytes): 285196

At that rate the 155,000 faults left would take about 14 hours, and each pattern that it finds adds 64
random variants to a table of patterns by faults. So quaigh does not serve the block alone. The project's
fault simulator stands in for the random patterns, the chain test and the grading, and quaigh runs on
the fan-in cones of the faults that random patterns leave, where it ended every job.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Faults (collapsed)
     - Result
   * - Model
     - 368,451 of 511,082 pin faults
     - 79,242 units, 7,750 chain flops, 7,082 observed points, 768 flops at macro outputs not compared
   * - Random capture patterns
     - 286,729 targets
     - 10,880 patterns (stopped after four batches of 64 with nothing new), 267,063 detected
   * - Reset patterns
     - 19,666 left
     - 192 patterns, 3,306 more (resets stuck inactive)
   * - quaigh, nearest four observed points
     - 16,360 left
     - 22 cones, all ended, 832 left
   * - quaigh, every observed point in reach
     - 832 left
     - 4 cones of up to 12,000 units, all ended, 12 more; 811 proven redundant
   * - Chain test in shift mode
     - 25,975 targets
     - 25,804 detected
   * - Compaction
     - 
     - 2,789 patterns kept of 11,100 after four passes in alternate order

.. list-table:: Coverage by level and class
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
     - 511,082
     - 418,390
     - 49,718
     - 8,303
     - 13,885
     - 2,277
     - 853
     - 17,473
     - 183
     - 96.37%
     - 91.59%
   * - Whole block
     - collapsed
     - 368,451
     - 285,909
     - 47,109
     - 8,184
     - 13,755
     - 1,407
     - 811
     - 11,105
     - 171
     - 96.72%
     - 90.38%
   * - Lanes
     - pins
     - 394,616
     - 338,975
     - 31,816
     - 6,272
     - 6,192
     - 20
     - 677
     - 10,508
     - 156
     - 97.20%
     - 93.96%
   * - Top
     - pins
     - 116,466
     - 79,415
     - 17,902
     - 2,031
     - 7,693
     - 2,257
     - 176
     - 6,965
     - 27
     - 93.30%
     - 83.56%

The whole block misses 98% and the top misses 97%. Of the 11,105 collapsed ATPG-untestable faults, 10,950
are seen only at SRAM inputs: the banks' and the working set's address and data logic, the BIST address and
strobes, the tie cells at the constant macro pins and the D pins of the flops at the macro outputs. The
test-mode note, section Observation of the SRAM inputs, breaks them down by pin and plans the fix.

The 2,789 patterns passed the gate-level pattern bench on the same netlists (16 slices, 6 at a time, 2
minutes 37 seconds, the slices' memory not recorded then): 19,750,498 bits compared. With pin A of ``_14177_`` (a NAND2 of the top) stuck at 0,
which 107 of the patterns detect, the run failed at 97 patterns, the first 41, every one of them among the
107.

Before the run
--------------

A first run of the same model drove the UU class with the TAP's gates that feed only its own flops, which
are held in reset; they are now UB. One reverse-order pass kept 4,213 patterns; four passes in alternate
order keep 2,789. The event-driven fault simulation agreed with a full faulty evaluation of the model on
3,000 random faults of one batch of 64 patterns, and the chain test's good machine unloads exactly as the
scan chain definition says. That unload alone did not catch two flops swapped in the definition; run 017
added the comparison of the loaded flops that ``make atpg-bad`` now holds.

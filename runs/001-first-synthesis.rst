Run 001: first synthesis and the choice of CORR_MULTS
=====================================================

Both levels were synthesized at full size with the real constraints (slow corner, 8.695 ns) on the RTL of commit 5c96773, and placed with scan flops swapped in.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Registers
     - Cells placed
   * - ``tbims_lane``, ``CORR_MULTS`` = 2
     - 12,193
     - 1,274
     - 13,751
   * - ``tbims`` outside the lanes
     - 10,990
     - 2,596
     - 14,482
   * - Whole block (four lanes and the top)
     - 59,762
     -
     - 69,486

With ``CORR_MULTS`` = 1 a lane synthesized to 8,267 cells (the RTL author's trial synthesis on the same library), which gives 44,058 for the block. ``CORR_MULTS`` = 2 comes nearer the planned 77,000 cells, gives a frame's correction in 523 cycles instead of 1,033, and meets the placed timing of both levels, so it stays. The lane came out at 12,193 cells against the plan's 16,000 because the table (2,240 cells) and the multipliers (about 4,800 each before mapping) were smaller than estimated and the control logic is small. The lane's area after synthesis is 165,500 um2 of cells beside the two banks (301,300 um2).

Synthesis reported -0.57 ns at the lane and -1.88 ns at the top by its own wire estimate before repair. After placement and repair the worst setup slack at the slow corner was +0.48 ns in the lane and +0.30 ns at the top, in ``func`` and ``mbist``.

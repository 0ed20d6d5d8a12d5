Run 010: planned clock trunks at both levels
============================================

This run replaced the tree builder's own core clock tree at both levels by the planned trunks of the
floorplan document (section Clock trees) and rebuilt both levels from the RTL at 8 threads, five times
(a to e), each time with the sign-off command and the own checks. The first four builds each failed
somewhere, and each failure changed the flow. Build e is the layout of release 1.2, whose figures run 011
gives.

Release 1.1 for comparison
--------------------------

The counts that release 1.1's run record does not give were taken from a rebuild of commit 0f53d21 at 8
threads with ``flow/clock_report.tcl``: at the top 1,139 buffers and inverters on ``clk`` (1,137 from the
tree builder and the two routed trim buffers) in 49 levels below the pin, and 1,452 hold buffers; in the
lane 297 clock buffers in 19 levels and 216 hold buffers. The lane's tree climbed its logic column from
the pin through a chain of ten inverters before it branched.

Build a: a net and a cell of one name
-------------------------------------

The trunk's nets first carried their buffers' names. The lane failed sign-off in every check that reads
the final netlist, as the spare ties had in run 007::

   ERROR: Cannot add cell `\clk_tap_core' because a signal with the same name was already created
   fail slow_1p08V_125C: 3 of 14422 loaded nets have no or partial parasitics (unrouted or open?):
   clk_tap_core, clk_tap_sram, clk_trunk_root

The nets are now named after their buffer with ``_net`` added. At the tree, before any repair, this build
already showed the plan's figures: the lane's registers 1.11 ns behind its pin and the top's registers at
2.12 ns at the slow corner after routing.

Build c: the review's findings
------------------------------

The clock plan and its scripts were reviewed against build c (the design review document, section Clock
distribution of release 1.2). Its layout showed the faults C1 to C3:

- The ``reg_clk`` and ``tck`` nets drove their 83 and 78 registers with no tree, at a slew of 0.54 ns, since
  the tree builder was given only the core clock's nets.
- The root drove 12 loads and one tap's net 13, against the fanout limit of 8.
- After routing the lanes lay from -0.063 to +0.094 ns of the top's registers at the slow corner. A
  ``sg13g2_buf_2`` taken for 0.10 ns had added 0.154 ns ahead of lane 2's driver.

Build d
-------

With the fixes of C1 to C4 both levels passed sign-off but for one crossing entry at the top: chain 0,
not chain 1, now leaves the register port's flops for lane 0, since the top's flops are taken tap by tap
from west to east. The entry now names chain 0's latch, and a run of the crossings check alone passed.

The balance step left every group within 0.042 ns of its target at the tree, and after routing the
lanes lay from -0.021 to +0.028 ns of the top's registers at the slow corner and from +0.018 to +0.044 ns
at the fast one, as built, so the routed trim added nothing. The top's clock tree took 5.33 mW, over the
5.2 mW aimed at:

.. list-table:: Clock tree power of the top in build d, by cell, from sign-off's power report (mW)
   :header-rows: 1

   * - Cells
     - Count
     - Internal
     - Switching
     - Total
   * - Trunk buffers
     - 27
     - 0.31
     - 0.39
     - 0.70
   * - Delay cells
     - 40
     - 0.13
     - 0.03
     - 0.16
   * - Tree builder's cells below the taps and gates
     - 586
     - 1.53
     - 2.90
     - 4.43
   * - Clock gates
     - 8
     - 0.02
     - 0.00
     - 0.02

The leaves' buffers are most of it. The tree builder aims them at 0.084 ns of slew at the slow corner,
while sign-off allows 0.15 ns at the typical one. With the top's tree rebuilt from build d's placement,
timed from a global route and its power reported with the clocks' own activity, leaf aims of 0.12, 0.15 and 0.20 ns gave 567, 534
and 562 buffers and 10%, 14% and 11% less clock power than the tool's own aim, so the top's leaves now aim
at 0.15 ns at the slow corner. The scan check also failed on build d: the lane's closing latches, on the
core tap, follow flops of the corrector's gated branch, which the check allowed only for the clock's
root. It now also allows an ungated tap of the same clock there, and a copy of the lane's chain
definition with a closing latch on ``reg_clk`` must fail.

Build e
-------

Build e is build d with the top's leaves at 0.15 ns. Its sign-off run wrote the figures of
``runs/signoff.csv`` (``--record``), and run 011 repeats the build from a clean clone as release 1.2.

What was not run
----------------

Builds a to c did not reach the own checks. In build d the checks after ``check-floorplan-final``
(``check-antenna-strict``, ``check-fill-timing`` and ``check-handoff``) were stopped when build e started.

Run 010: planned clock trunks at both levels
============================================

This run replaced the tree builder's own core clock tree at both levels by the planned trunks of the
floorplan document (section Clock trees) and rebuilt both levels from the RTL at 8 threads, six times
(a to f), each time with the sign-off command and the own checks. The first five builds each failed
somewhere or missed a target, and each failure changed the flow. Build f is the layout of release 1.2,
which run 011 repeated from a clean checkout.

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

Build e is build d with the top's leaves at 0.15 ns. Both levels passed sign-off, with the top's clock
tree at 4.59 mW, 561 clock buffers and inverters (27 trunk, 37 delay cells, 497 of the tree builder) and
430 hold buffers, and the lanes from -0.027 to +0.014 ns of the top's registers as built at the slow
corner. One target was missed: no sign-off slack was to fall under release 1.1's by more than 2% of the
period (0.174 ns), and the top's hold slack at the slow corner fell from +0.380 to +0.177 ns, in every
mode. Release 1.1's slacks of every mode and corner were taken with ``signoff run --only slack`` on the
rebuild of commit 0f53d21. Only the paths into the working set's inputs lay under 0.35 ns at the slow
corner (5 of the 20 worst):

::

   0.1767 u_datapath.u_ws_collar.macro_addr[5]$_DFF_P_ -> u_datapath.g_ws[1].u_sram.u_macro
   0.2170 u_datapath.u_transform.write_data[80]$_DFFE_PP_ -> u_datapath.g_ws[1].u_sram.u_macro
   0.3557 u_tap.u_status_sync.stage1[7]$_DFF_PP0_ -> u_tap.u_status_sync.stage2[7]$_DFF_PP0_

The working set is clocked 0.4 ns ahead of the registers, as in release 1.1, but release 1.1 had put 1,452
hold buffers into the top against 430. The routed hold repair now keeps 0.21 ns at the slow corner and
0.05 ns at the fast one. In the flow's constraints, which leave ``scan_en`` free, that took 210 more hold
buffers at the slow corner and rerouted 362 nets.

Build f
-------

Build f is build e with the routed hold repair at 0.21 ns at the slow corner; only the top's layout
changed. Both levels passed sign-off with ``--record``, which wrote ``runs/signoff.csv``, and every own
check passed once the hand-off check allowed a clock's mean register arrival 5 ps outside its view's
tree. The TAP's tree is 21 ps wide, and at the fast corner the hand-off session read its mean arrival at
0.253 ns against a view whose tree began at 0.255 ns: the view reads its tree at one slew of the clock
pin, and the session at the SDC's driving cell. A copy of the fast view with the TAP clock's arcs 0.1 ns
longer still fails (``mean arrival 0.253 ns outside the view's tree``).

.. list-table:: Worst change of any sign-off slack against release 1.1, over the four modes and three corners (ns)
   :header-rows: 1

   * - Level
     - Build e
     - Build f
   * - Lane
     - -0.051 (setup, slow corner)
     - -0.051 (setup, slow corner)
   * - Top
     - -0.203 (hold, slow corner)
     - -0.024 (hold in capture, slow corner)

The routed trim added nothing in builds d to f: the lanes came out within 0.05 ns of the top's
registers as built. The lane's physical LVS and the ECO drill ran on build f's layouts (run 012).

What was not run
----------------

Builds a to c did not reach the own checks. In builds d and e the checks after ``check-floorplan-final``
(``check-antenna-strict``, ``check-fill-timing`` and ``check-handoff``) were stopped when the next build
started. Build b was a layout without sign-off and is not recorded.

Constraints
===========

Each level has one SDC file for each sign-off mode and one for the layout flow, under
``constraints/tbims/`` and ``constraints/tbims_lane/``. The mode files set the clocks and the case
analysis of their mode and then source the level's ``ports.tcl``, which holds the derates, the port
drivers and loads and the port budgets. Exceptions stand in the mode files, each with its reason. All
files are read from the project root.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``tck``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 8.695 ns
     - 40 ns
     - 50 ns
     - 0
     - 0
   * - ``mbist``
     - 8.695 ns
     - 40 ns
     - 50 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns, same edge as ``clk``
     - 50 ns
     - 1
     - 1
   * - ``capture``
     - 40 ns
     - 40 ns, same edge as ``clk``
     - 50 ns
     - 1
     - 0

The lane has ``clk`` alone. In ``func`` and ``mbist`` the three clocks are asynchronous. In the test modes
``clk`` and ``reg_clk`` come from one tester edge and are timed against each other, and ``tck`` stays
asynchronous to both. The flow's own constraints take ``reg_clk`` as asynchronous, so the layout delays the
root of its tree to the core clock's latency and repairs hold once more in capture mode (see the
floorplan). The BIST paths into every macro are timed at the core period in ``func`` and in
``mbist`` alike, so the two modes differ only in name and report.

Every clock has an uncertainty of 0.26 ns for setup and 0.05 ns for hold. Cells and nets are derated by
5%, early and late. Every input is driven by ``sg13g2_buf_4``, clocks included, and every output drives
10 fF.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` of the sign-off
helper), so they hold after the clock tree as well as before it.

The core period is a parameter of the ``func``, ``mbist`` and flow constraints: the environment variable
``CORE_PERIOD`` sets it, and without it the files take the specification's 8.695 ns. Every bound and budget
that is written as a share of the period follows it.

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (max)
     - Output (max)
     - Edge
   * - ``evN_time``, ``evN_valid``
     - ``clk``
     - 3.9 ns
     -
     - south
   * - ``out_data``, ``out_valid``, ``out_ready``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
     - north
   * - ``gate_out``
     - ``clk``
     -
     - 3.5 ns
     - east
   * - register port
     - ``reg_clk``
     - 20 ns
     - 20 ns
     - west
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns
     - 20 ns
     - west
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 20 ns in the test modes, 3.48 ns (0.4 of the period) otherwise
     - same
     - west

Every minimum delay is 0. In the test modes the resets are driven by the tester, with 20 ns on their own
clock.

Every chain begins on a branch of ``clk``, so ``scan_in`` meets no crossing in ``func`` and ``mbist``. In
the first layout of run 005 chain 1 began on the register port's flops instead: its input was a crossing
from ``clk`` into ``reg_clk`` under the one-period bound, whose budget of 3.48 ns counts from the mean
arrival of ``clk`` at the top's registers, so its slack fell one for one with the top's tree (+0.277 ns
at the slow corner, the top's worst setup). The stitching now takes the core clock's branches first.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` between ``clk`` and
       ``reg_clk``, and between ``clk`` and ``tck``, both ways
     - ``func``, ``mbist``, flow; ``clk`` and ``tck`` also in the test modes
     - The crossings are two-flop synchronizers on request and acknowledge, with the data held while the
       request is high. The bound is the faster clock's period.
   * - The same pair from ``rst_n``, ``reg_rst_n`` and ``trst_n`` (top) or ``rst_n`` (lane), bound one
       core period
     - ``func``, ``mbist``, flow
     - Each reset is asserted asynchronously and released through a synchronizer of its own domain.
   * - The same pair to the lanes' ``rst_n`` pins, bound two core periods
     - ``func``, ``mbist``, flow
     - Each lane synchronizes its reset again, so its pin is an asynchronous input. The bound covers the
       reset wire along the strip.
   * - Case analysis on ``test_mode`` and ``scan_en``
     - every mode
     - As in the table of modes.

There are no clock groups and no false paths but these.

The hold check removed at the lanes' ``rst_n`` pins lies inside ``clk``, because the pins are driven by the top's synchronized core reset. It is false for this reason. The pin drives only the asynchronous clear of the lane's own two-stage reset synchronizer, whose first stage takes the release as an asynchronous event, so a release that misses the removal window is resolved by the second stage and delays the lane's release by at most one cycle. Nothing in the lanes depends on the cycle in which they leave reset: each lane clears its banks and raises ``lane_ready``, the top starts acquisition only when all four are ready, and every later command reaches the lanes through the broadcast registers. The top's assertion that all four lanes deliver the same bin in the same cycle checks the outcome in every bench run, including the reset runs from a random start state.

Speed grade
-----------

The layout is built at the 140 MHz speed grade and signed off at both clocks. The layout flow sets
``CORE_PERIOD`` to 7.143 ns, and the sign-off configurations name the period of each mode.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Level
     - ``clk`` in ``func`` and ``mbist``
     - Design description
   * - ``tbims_lane``
     - lane
     - 8.695 ns
     - ``designs/tbims_lane.json``
   * - ``tbims_lane_140``
     - lane
     - 7.143 ns
     - ``designs/tbims_lane_140.json``
   * - ``tbims``
     - top
     - 8.695 ns
     - ``designs/tbims.json``
   * - ``tbims_140``
     - top
     - 7.143 ns
     - ``designs/tbims_140.json``

All four include the specification's limits of their level unchanged, and read the same layout. The
``shift`` and ``capture`` modes keep the tester's 40 ns, and ``reg_clk`` and ``tck`` keep their clocks.
The design descriptions of the grade differ only in the core clock, so the benches run at 7.143 ns there
and the power workload is timed at the grade's clock. At 7.143 ns the scan ports, idle outside the test
modes, get 0.4 of the period (2.857 ns) in ``func`` and ``mbist``, which the configurations of the grade
state.

The absolute budgets of the specification hold at both clocks, so at 7.143 ns the top keeps 2.98 ns
inside, after the 0.26 ns uncertainty, for the event inputs (3.9 ns outside), 3.38 ns for the output
stream and ``gate_out`` (3.5 ns outside), and the register port, TAP and scan ports keep 20 ns outside on
their own clocks. The lanes' budgets are shares of
the period: the top takes 4.29 ns outside every lane port at 7.143 ns (5.22 ns at 8.695 ns), and 2.14 ns
after each segment's closing latch (2.61 ns). The crossings between ``clk`` and the other clocks are
bounded by the core period, so they tighten with it.

Flow constraints
----------------

The layout flow reads ``flow.sdc`` of each level. It has the functional clocks, budgets and exceptions and
holds ``test_mode`` low, but leaves ``scan_en`` free, so that the shift paths through the scan inputs of
the flops are timed at the core period and get hold repair. ``scan_en`` has an input delay of 0 there,
because it settles many shift cycles before a capture edge. The file names no port that scan stitching
adds, since the scan ports stand in the RTL.

Lane partition budgets
----------------------

Every lane port is registered on both sides, so a path across the lane edge runs from a register in one
level to a register in the other. The top's side holds the long wires of the north and south channels,
and the lane's side holds one register and its pin buffer. The budget therefore gives the top 0.6 of the
period: an input delay of 5.22 ns and an output delay of 5.22 ns on ``clk``, and 24 ns in the test modes.
The lane keeps 8.695 - 5.22 - 0.26 = 3.21 ns from its pin to its register, and from its register to its
pin.

The wire lengths come from the floorplan (``flow/floorplan.py``). The readout buses run from the column of
each lane along the north channel to the summer in the gap between the working-set columns, about 2.5 mm
from lanes 0 and 3 and 1.5 mm from lanes 1 and 2, routes included. The sequence broadcast and the
configuration reach the far lanes over up to 4 mm. At placement, buffered wire on the top cost about
0.6 ns per mm at the slow corner, so the longest of these, at 2.4 ns plus a register's 0.5 ns, fits the
top's 5.22 ns with room for the clock skew between the levels.

``K`` and the lane enables pass a register of each lane placed over it, as the broadcast passes one under
it, so every lane input comes from a register beside its pin and no lane interface depends on where the
top places the unit that drives it. The routed top, timed with the routed lane's views, keeps most of the
period on each of these paths.

.. list-table:: Routed slack at the slow corner (func), against the lane's view
   :header-rows: 1

   * - Path
     - Slack
   * - ``cfg_k_mant`` at the pin of lane 3, from its register over the lane
     - 6.85 ns
   * - ``cfg_k_mant`` at the pin of lane 0
     - 6.75 ns
   * - ``seq_start`` at lane 3, from its register under the lane
     - 6.67 ns
   * - ``bist_addr`` at lane 3
     - 7.20 ns
   * - ``ro_data`` from lane 3 to its top register
     - 6.88 ns
   * - ``ro_data`` from lane 0 to its top register
     - 7.00 ns

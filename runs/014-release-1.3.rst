Run 014: release 1.3
====================

This run is release 1.3 of the block. ``make release THREADS=8`` in a clean clone of commit fc8b1d0,
placed beside the project's lock, built both levels from the RTL to GDS at 7.143 ns, ran the sign-off
command with the release bars (``--release``) on each level at both clocks, the lane's two runs side by
side and then the top's, ran every own check, those that depend on the clock at both clocks, and collected
the hand-off. It took 82 minutes. The final DEFs of both levels are byte for byte those of run 013's build d, in which the record figures
were taken (``runs/signoff.csv``); build d's lane ran at 6 threads and its top at 8.

Sign-off
--------

::

   tbims_lane      PASS  slack 84 of 84   PASS  lvs 10 of 10 (312 s)    PASS  drc 3 of 3 (496 s)    PASS  record 18 of 18
   tbims_lane      figures: setup_slack_ns=0.92956 hold_slack_ns=0.083378 power_mw=12.654 cell_area_um2=2.0514e+05
   tbims_lane      SIGNOFF PASS tbims_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tbims_lane_140  PASS  slack 84 of 84   PASS  lvs 10 of 10 (312 s)    PASS  drc 3 of 3 (496 s)    PASS  record 18 of 18
   tbims_lane_140  figures: setup_slack_ns=0.082443 hold_slack_ns=0.083378 power_mw=15.381 cell_area_um2=2.0514e+05
   tbims_lane_140  SIGNOFF PASS tbims_lane_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tbims           PASS  slack 96 of 96   PASS  lvs 11 of 11 (1,415 s)  PASS  drc 3 of 3 (2,208 s)  PASS  record 16 of 16
   tbims           figures: setup_slack_ns=1.5127 hold_slack_ns=0.12124 power_mw=70.09 cell_area_um2=3.2067e+05
   tbims           SIGNOFF PASS tbims: 31 passed; not applicable: frozen, rebuilt, faults
   tbims_140       PASS  slack 96 of 96   PASS  lvs 11 of 11 (1,440 s)  PASS  drc 3 of 3 (2,219 s)  PASS  record 16 of 16
   tbims_140       figures: setup_slack_ns=0.24529 hold_slack_ns=0.12124 power_mw=85.075 cell_area_um2=3.2067e+05
   tbims_140       SIGNOFF PASS tbims_140: 31 passed; not applicable: frozen, rebuilt, faults

The figures of all four runs lie within the record's bars of ``runs/signoff.csv``, which run 013 wrote
from build d. As at releases 1.0 to 1.2, the release bars leave out the kit's extra DRC rules on a level
of over 10,000 cells.

Fastest clock of each level, as the period less the worst setup slack of the runs at 7.143 ns: lane
7.061 ns (141.6 MHz), top 6.898 ns (145.0 MHz). Both are set by the SRAM reads.

Own checks
----------

All 21 passed (``build/checks/summary.txt``)::

   PASS scan-check                       PASS flat-timing at 115 MHz
   PASS scan-sim                         PASS clock-balance at 115 MHz
   PASS netlist-mbist                    PASS check-supply at 115 MHz
   PASS netlist-xcheck                   PASS check-grid-current at 115 MHz
   PASS check-topmetal2                  PASS check-fill-timing at 115 MHz
   PASS check-spares                     PASS check-handoff at 115 MHz
   PASS check-regions                    PASS flat-timing at 140 MHz
   PASS check-floorplan-final            PASS clock-balance at 140 MHz
   PASS check-antenna-strict             PASS check-supply at 140 MHz
                                         PASS check-grid-current at 140 MHz
                                         PASS check-fill-timing at 140 MHz
                                         PASS check-handoff at 140 MHz

The checks on the right depend on the core clock and ran at both; those on the left read no period.

The verification document (section Results of run 014) gives each check's figures.

Worst paths at 7.143 ns by class
--------------------------------

The flow's own timing with sign-off's parasitics, ``func`` at the slow corner, on run 013's build d, whose final DEFs equal the release's
(``make lane-paths top-paths PATHS_STAGE=final``), worst slack of each class and its worst path::

   tbims_lane
   mbist                          0.087  u_bank1.u_macro/B_DOUT[10] -> u_bist_collar.b_read_data[42]$_DFF_P_/D
   sram read                      0.089  u_bank1.u_macro/A_DOUT[10] -> u_accumulator.read_data[42]$_DFF_P_/D
   corrector                      0.352  u_config.k_mant[21]$_DFF_PP0_/Q -> u_corrector.two_multipliers.u_scale.tree[0].sum[151]$_DFF_P_/D
   scan shift                     0.535  scan_lockup_0_end/Q -> scan_out[0]
   event stage                    0.826  seq_start_q[0]$_DFF_PP0_/Q -> stat_late$_DFF_PP0_/D
   interface                      1.362  ev_time[5] -> ev_time_q[5]$_DFF_PP0_/D

   tbims
   sram read                      0.240  u_datapath.g_ws[0].u_sram.u_macro/A_DOUT[59] -> u_datapath.u_ws_arbiter.g_sram[0].data[59]$_DFF_P_/D
   transform                      0.394  u_datapath.u_ws_arbiter.g_sram[0].data[1]$_DFF_P_/Q -> u_datapath.u_transform.write_data[40]$_DFFE_PP_/D
   registers and status           0.527  stat_late_q[0]$_DFF_PP0_/Q -> u_regs.late_count[4]$_DFF_PP0_/D
   summer                         0.642  u_datapath.u_summer.east_sum[1]$_DFFE_PP_/Q -> u_datapath.u_summer.write_data[40]$_DFFE_PP_/D
   interface                      0.740  u_lane3/scan_out[0] -> scan_out_flop_12/D
   sequence and frame control     0.835  u_frame_ctrl.periods_done[1]$_DFFE_PP0P_/Q -> u_frame_ctrl.frame_overrun$_DFFE_PP0P_/D
   scan shift                     1.046  scan_lockup_12_lane/Q -> u_lane3/scan_in[0]
   mbist                          1.055  lane_bist_fail_q[2]$_DFF_PP0_/Q -> u_regs.rdata[5]$_DFFE_PP0P_/D
   framer                         1.424  u_datapath.u_framer.bank[2]$_DFF_P_/Q -> u_datapath.u_out_stage.buffer_data[41]$_DFFE_PP_/D

Power, drop and supply currents
-------------------------------

.. list-table:: Sign-off's power at the workload and static drop, and the own checks' supply figures
   :header-rows: 1

   * - Figure
     - 115 MHz
     - 140 MHz
   * - Power at the workload, lane
     - 12.65 mW
     - 15.38 mW
   * - Power at the workload, top with its four lanes
     - 70.09 mW
     - 85.07 mW
   * - Clock-tree power, lane and top
     - 1.19 and 4.56 mW
     - 1.45 and 5.53 mW
   * - Static drop, sign-off (lane, top)
     - 0.072%, 0.399%
     - 0.088%, 0.484%
   * - Drop of the top and a lane added up at the lane's pins, VDD (``check-supply``)
     - 0.336%
     - 0.408%
   * - Tap currents at 1.25 times the power (``check-grid-current``)
     - 10.1 to 13.6 mA
     - 12.2 to 16.5 mA
   * - Worst current-density ratio against the derated limits
     - 0.34
     - 0.42

At 140 MHz the power grows by 21.6% in the lane and 21.4% at the top, against the clock's 21.7%, since the
leakage, 0.02 mW in a lane and 0.12 mW in the top, stays.

What was not run
----------------

The kit's extra DRC rules at release, as above. The ECO drill and the physical LVS of both levels ran on
run 013's build d, whose final DEFs equal the release's; their records are in run 015.

Run 019: power breakdown of release 1.4
=======================================

Release 1.4's power at the workload was split by group and by unit on the layouts and sign-off runs of
run 018 (``make power-breakdown BUILD=... BREAKDOWN_COMMIT=70b010c``), to plan the power work of release
1.5. Sign-off's own instance table, groups and annotated activity were read as they stand. The register
loads and bank accesses come from the release's RTL, mapped to generic registers and run through the
locked benches' ``workload`` tests. Every SRAM figure rests on the kit's typical-only tables and is an
estimate.

Groups
------

::

   level tbims_lane: sign-off power 12.724 mW at 8.695 ns, 60567 instances
   SRAM                      8.295   65.2%
   clock network             1.179    9.3%
   registers                 2.900   22.8%
   logic                     0.333    2.6%

   level tbims: sign-off power 20.120 mW at 8.695 ns, 181874 instances
   SRAM                      4.220   21.0%
   clock network             4.906   24.4%
   registers                10.188   50.6%
   logic                     0.695    3.5%
   four lanes               50.896
   whole block              71.016

The clock network of the top is 0.461 mW of trunk, 0.386 mW of taps, 3.871 mW of tree buffers, 0.170 mW
of balance delay cells and 0.018 mW of clock gates. The lane's is 1.112 mW of tree buffers and 0.067 mW of
trunk, taps, delay cell and gate.

Banks
-----

::

   SRAM (estimate: the kit's typical-only tables)   mW   reads/cycle  writes/cycle
     u_bank0.u_macro                            4.262     0.4517     0.4770
     u_bank1.u_macro                            4.033     0.4261     0.4514

   lane events counted                         16906   0.7831 per cycle
   lane events forwarded                       14792   0.6852 per cycle
   lane readout reads                           2044   0.0947 per cycle

Every counted event reads its bank, and 87.5% of them then take the forwarded count, because the
workload's chips are 8 cycles long and events come in every cycle. The reads that the function needs are
0.193 per cycle of the 0.878 made. The top bench's workload gives the same share in every lane (0.581 of
0.664 events per cycle forwarded). The working-set SRAMs read and write 0.172 times a cycle each, all
needed by the transform.

Units
-----

.. list-table:: Lane, registers and logic by unit (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
   * - accumulator
     - 0.905
     - 0.018
   * - BIST collar
     - 0.558
     - 0.020
   * - corrector
     - 0.441
     - 0.202
   * - input registers
     - 0.415
     - 0.008
   * - output registers
     - 0.252
     - 0.006
   * - lane configuration
     - 0.124
     - 0.000
   * - readout
     - 0.090
     - 0.001
   * - bank observation
     - 0.040
     - 0.040
   * - event stage
     - 0.045
     - 0.020

.. list-table:: Top, registers and logic by unit (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
   * - channel pipelines
     - 2.742
     - 0.065
   * - sequence and frame control
     - 1.957
     - 0.050
   * - output stage
     - 1.650
     - 0.057
   * - register port
     - 1.119
     - 0.001
   * - lane readout capture
     - 0.801
     - 0.000
   * - working-set arbiter
     - 0.602
     - 0.019
   * - transform
     - 0.539
     - 0.256
   * - working-set collars
     - 0.236
     - 0.131
   * - scan
     - 0.204
     - 0.000
   * - summer
     - 0.100
     - 0.017
   * - TAP
     - 0.081
     - 0.000
   * - framer
     - 0.029
     - 0.001
   * - MBIST
     - 0.015
     - 0.000

Combinational cells of the flat netlists are given the unit of the registers that their outputs reach
first. Of the lane's registers, 1,284 of 1,331 are clocked in most cycles, and of the top's 2,739 of
3,006. A register whose data does not move still draws its clock pin's power: the collar's 64 flops that
take port B's read data, with no data activity at all, draw 4.8 uW each.

Registers with an enable
------------------------

In the lane only ten groups carry an enable, and the corrector's 836 bits are behind its gate (clocked in
9.7% of the cycles). The rest, 538 bits, load on every edge of the free clock. At the top 2,466 bits load
on every edge of the free clock. The groups with an enable that load least often:

::

   register group                                            bits clock      loads
   u_datapath.u_out_stage.buffer_data                         256 clk         6.9%
   u_datapath.u_out_stage.out_data                             64 clk         6.9%
   u_frame_ctrl.u_k_divider.quotient                           40 clk         0.6%
   u_regs.frame_count                                          32 clk         0.0%
   u_seqgen.chip_length                                        24 clk         0.0%
   u_regs.time_offset                                          24 clk         0.0%
   u_regs.tau_ratio                                            24 clk         0.0%
   u_frame_ctrl.frame_periods                                  16 clk         0.0%

The plan drawn from these figures is in the power document, section Measures.

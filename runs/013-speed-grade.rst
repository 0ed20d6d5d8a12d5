Run 013: the 140 MHz speed grade
================================

This run built both levels at a core period of 7.143 ns with the RTL of release 1.2, four times (a to d),
each judged with the flow's timing and the sign-off command's timing at both clocks, and the last with the
whole sign-off run and every own check. Build d is the layout of release 1.3, which run 014 repeated from a
clean checkout. Every build ran at 8 threads (6 for the lane of builds c and d).

The plan
--------

The first step timed release 1.2's routed layout at 7.143 ns and then placed both levels at 7.143 ns
(build a), and grouped the worst path of every endpoint by class (``make lane-paths``, ``make top-paths``,
``func``, slow corner). At placement the clocks are ideal, so the SRAM reads show without their lead::

   tbims_lane, placed at 7.143 ns (build a)
   class                            worst endpoints   negative
   sram read                       -0.364        64         64
   mbist                           -0.358        65         64
   corrector                        0.017       233          0
   event stage                      0.389        12          0
   scan shift                       0.776         4          0
   accumulator                      0.979        26          0
   interface                        1.023        12          0

   tbims, placed at 7.143 ns (build a)
   interface                       -0.580        77          5
   sram read                       -0.345       256        256
   reset release                   -0.324       229         15
   sequence and frame control       0.060        42          0
   transform                        0.131        70          0
   scan shift                       0.163        22          0
   registers and status             0.256        99          0
   summer                           0.307        52          0
   framer                           0.994        56          0

On release 1.2's routed layout the same classes read down to -0.611 ns (the corrector) and -0.491 ns (the
transform's butterflies), since that layout was repaired for 8.695 ns only. Every logic class closed once
the flow timed and repaired at 7.143 ns, so the plan kept the RTL and raised the SRAM lead. The floorplan
document (section Speed grade at 140 MHz) gives the table of every class and the SRAM arithmetic; the
plan's review is in the design review document (findings S1 to S4).

Build a
-------

The flow at 7.143 ns, with the SRAM lead raised from 0.4 ns to 0.55 ns in the lane and 0.70 ns at the
top, the routed hold repair's margin at the fast corner only and the top's setup repair margin lowered
from 0.8 to 0.5 ns. Sign-off's timing at both clocks passed at both levels:

.. list-table:: Sign-off timing of build a (ns)
   :header-rows: 1

   * - Level
     - Setup at 7.143 ns
     - Setup at 8.695 ns
     - Hold, fast corner
   * - Lane
     - +0.039
     - +0.918
     - +0.080
   * - Top
     - +0.300
     - +1.402
     - +0.118

The lane's whole sign-off run passed at both clocks but for the record, which had no row yet for
``tbims_lane_140``. Two faults stood, both found by the plan's review:

- The lane closed only in sign-off's extraction. The flow's own, which flat timing and the fill bound
  read, gave -0.046 ns on the corrector's first multiply (``u_config.k_mant[21]`` to
  ``u_scale.tree[0].sum[151]``).
- The lanes' clock pins came out 0.133 ns apart at the slow corner (0.844 to 0.978 ns), over the 0.10 ns
  target, while each lane stayed within 0.10 ns of the top's registers (-0.050 to +0.083 ns). The balance
  at the tree, from a global route, had lanes 2 and 3 within 0.026 ns; routing put them some 0.04 ns later
  against lanes 0 and 1, and the delay cell of about 0.15 ns ahead of each was too coarse for the trim to
  take out.

Build b
-------

The lane's setup repair kept 0.25 ns in hand, and the routed trim could step a lane's driver one size.
The lane's flow timing rose to +0.061 ns, but with the fill grounded the multiplies lost up to 0.24 ns::

   mode     corner    setup  filled  change endpoint     hold  filled  change endpoint
   func     slow      0.061  -0.132  -0.194   -0.550    0.307   0.340  +0.033   -0.010

At the top the driver step found nothing: lane 2's driver made stronger read 0.03 ns later, since it loads
the delay cell ahead of it. The trim was rewritten to try every size of the driver and of the delay cell
ahead of it and keep the one that brings the lane nearest, with a tolerance of 0.03 ns. On the same
routed top it brought the lanes from -0.001 to +0.092 ns of the top's registers to -0.002 to +0.039 ns.

Build c
-------

With 0.5 ns of setup margin the lane's flow timing reached only +0.095 ns and the filled setup -0.094 ns:
the repair held the multiplies at the margin by its estimate, which extraction reads some 0.2 ns slower.

Build d
-------

The lane is synthesized for 6.5 ns (``LANE_SYNTH_PERIOD``), 9% under the layout's period. Synthesis then
reported the worst path 0.870 ns short of 6.5 ns, against 1.069 ns short of 7.143 ns before, and removed
six unused low bits of the first multiply's pair sums (1,274 registers against 1,280). The layout and its
repair stay at 7.143 ns. The corrector's worst path rose to +0.352 ns in the flow's extraction, and the
lane's worst setup with the fill grounded is +0.090 ns, on the SRAM reads, which the fill does not touch::

   mode     corner    setup  filled  change endpoint     hold  filled  change endpoint
   func     slow      0.087   0.090  +0.003   -0.568    0.291   0.336  +0.045   -0.010

The top's routed trim took the delay cell ahead of lane 3 out, made it faster ahead of lane 2 and made lane
1's driver weaker. A first run stopped in the trim, since the loop over the top's cells still held the
delay cell that the trim had taken out; the lanes are now listed before the trim. After routing the lanes
lay from -0.022 to +0.065 ns of the top's registers at the slow corner, and their pins 0.087 ns apart.

.. list-table:: Worst setup slack by class at 7.143 ns, routed, flow's extraction, func, slow corner (ns)
   :header-rows: 1

   * - Class
     - Release 1.2 layout
     - Build a
     - Build d
   * - Lane: SRAM reads
     - -0.068
     - +0.100
     - +0.089
   * - Lane: MBIST compare
     - -0.069
     - +0.099
     - +0.087
   * - Lane: event stage
     - -0.490
     - +0.306
     - +0.826
   * - Lane: accumulator and forwarding
     - +0.740
     - over +1.5
     - over +1.5
   * - Lane: corrector
     - -0.611
     - -0.046
     - +0.352
   * - Top: SRAM reads (working set)
     - -0.235
     - +0.294
     - +0.240
   * - Top: transform
     - -0.491
     - +0.555
     - +0.394
   * - Top: summer
     - -0.443
     - +0.616
     - +0.642
   * - Top: registers and status counters
     - -0.297
     - +0.693
     - +0.527
   * - Top: sequence generator and frame control
     - -0.152
     - +0.413
     - +0.835
   * - Top: lane-to-top interface
     - +0.138
     - +0.725
     - +0.740

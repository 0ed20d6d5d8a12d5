Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements and the plan. Each finding below was shown with a failing case. The plan and this specification carry the fix. A second reading of the plan gave the findings S1 to S4, which were settled in the specification before the RTL that they touch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Bins A, B, C, A in consecutive cycles lose a count if a read at edge n is taken to miss the writes at n and n - 1. The macro writes at the write edge, so the read misses the writes at n and n + 1.
     - serious
     - Two forwarding registers, the newer write first. The SRAM model returns random data on a same-edge collision.
     - Lane bench run ``forwarding`` (distances 1 to 4 and every cycle)
   * - DR2
     - With the broadcast D cycles late, an event in the first cycles of chip k was binned k - 1, and at a frame boundary went to the bank being read out. ``ro_start`` one chip after the swap met late event writes.
     - serious
     - Same D to every lane, previous, current and next chip each with its own bank, ``ro_start`` one chip plus 16 cycles after the frame's last chip, minimum chip length 8.
     - Top bench runs ``boundaries`` and ``window``, lane bench run ``binning``
   * - DR3
     - Index 0 of the 512-point transform was never written, so every output word was offset by old data, and a 512th output word was undefined.
     - serious
     - The summer writes zero to index 0. The framer sends a header and 511 words, negated.
     - Model check against the direct inverse, top bench run ``frames``
   * - DR4
     - A registered ``out_ready`` cannot follow a valid/ready transfer at full rate.
     - serious
     - ``out_ready`` drives the output register's load enable directly, with a four-entry buffer behind it, which covers the five cycles from a framer read to a freed slot, so words leave at full rate.
     - Top bench run ``stalls``, port timing at both corners in the sign-off runs of run 003
   * - DR5
     - A frame that ended during the previous transform started a readout, and the summer overwrote the transform's working set.
     - serious
     - Readout waits for the transform to finish. A swap waits for the other bank to be clear, extending the frame by whole periods.
     - Top bench run ``overrun``
   * - DR6
     - An extended frame kept the configured K and scaled bins by 1.67 instead of 1.25.
     - serious
     - ``TAU_RATIO`` holds tau / chip length, divided by the true P at each frame end.
     - Top bench run ``overrun``
   * - DR7
     - MBIST started during traffic raised the BIST enables with memory enables active and overwrote live banks.
     - serious
     - MBIST start stops acquisition and drains the datapath, memory enables are low around each BIST enable change, banks are cleared after MBIST, and restart needs a register write.
     - Top bench runs ``mbist`` and ``mbist_fault``
   * - DR8
     - Events in the first cycles after a lane's reset met the bank clear.
     - serious
     - Events are ignored until the clear ends, and the gate starts only when all lanes are ready.
     - Top bench run ``resets``
   * - DR9
     - A 101 um gap between the centre SRAM columns could not carry the readout buses and output stream.
     - serious
     - Centre region about 1.85 mm with a 280 um gap, 40 um halos.
     - Global route of the top with no overflow (run 002), congestion map in the floorplan page
   * - DR10
     - Lockup latches were planned only at clock changes and top-to-lane steps, not between clock-tree branches.
     - minor
     - Shares ordered by branch, then by placement, with a latch at every clock or branch change.
     - Scan shift simulation of every chain on the routed netlists (run 003), lockup latches listed in the chain definition
   * - DR11
     - ``sg13g2_slgcp_1`` is on the platform's don't-use list, so the resizer cannot size it.
     - minor
     - The design's configuration takes it off the list.
     - Clock gates kept through synthesis and sized in the flow (tools page, synthesis settings)
   * - DR12
     - Taking the bank of an index as its low bit puts both operands of 2,048 butterflies in one single-port SRAM.
     - minor
     - Bank = XOR of all nine index bits.
     - Assertion in the transform engine, model check
   * - S1
     - With ``out_ready`` held low after 100 words of frame N until frame N + 1 has ended, the first stage of frame N + 1's transform wrote pair B while the framer still read frame N from it.
     - serious
     - The transform's first stage waits until the framer has read the last word of the previous spectrum. The summer may fill pair A meanwhile.
     - Top bench run ``stalls``
   * - S2
     - Nothing related the block's time base to the TDC's counter, so a core reset in mid-run left every event outside its window.
     - serious
     - The time base is defined from the first clock edge after ``rst_n`` release, a TDC restarted by ``rst_n`` matches it, and ``TIME_OFFSET`` takes any fixed difference.
     - Top bench run ``timebase``
   * - S3
     - The first frame after a start lacked the ions released in the previous period, so its spectrum was wrong.
     - serious
     - Every start runs one priming period whose events are dropped. The first frame starts at the next sequence boundary.
     - Top bench run ``ions``
   * - S4
     - A swap decided at the boundary came too late for the next-chip bank in the broadcast, so early events of chip 0 went to the finished frame.
     - serious
     - The swap is decided at the start of chip 510 of each period that could end the frame and held for the boundary.
     - Top bench runs ``boundaries`` and ``window``

Clock distribution of release 1.2
---------------------------------

The planned clock trunks of release 1.2 (the floorplan document, section Clock trees) had the same kind of
review, on the requirements, the plan and its scripts, against the first layouts built with them. The
last finding was met at sign-off of the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tree builder was given only the core clock's taps and gates, so the ``reg_clk`` and ``tck``
       nets drove their 83 and 78 registers unbuffered: fanout 83 and 78 against 8, and a clock-pin slew
       of 0.54 ns against 0.15 ns.
     - serious
     - The nets of every other clock's pins are given to the tree builder too, and the ``reg_clk`` delay
       chain is put at the root of the built tree.
     - Sign-off checks ``electrical`` and ``clocks`` at both levels
   * - C2
     - The root fed both runs, the centre's two taps and its eight clock gates (12 loads), and the tree
       builder hung 13 leaf buffers on one tap's net; both nets are held from repair, so nothing later
       could mend them.
     - serious
     - The centre's taps and its gates each have a feed beside the root; a tap net over eight loads gets a
       level of buffers after the tree; the flow stops on a trunk net over eight.
     - Sign-off check ``electrical``; the clock tree step's log
   * - C3
     - Delay cells were chosen from their delay into a light load: a ``sg13g2_buf_2`` taken for 0.10 ns
       added 0.154 ns ahead of lane 2's driver and left the lane 0.074 ns late, with no step that could
       take it back. After routing the lanes lay from -0.063 to +0.094 ns of the top's registers, 6 ps
       within the own check's bar, and the routed trim could move only an early lane.
     - serious
     - Each cell's delay is measured in place after every step, a cell that would leave a group late by
       more than the tolerance is refused, a late group has its last cell shortened or taken out, a tap or
       lane driver can step one drive size, and the routed trim also takes a delay cell off a late lane.
     - Own check ``clock-balance`` at 0.10 ns; the balance as built at both corners in each run record
   * - C4
     - A tap whose region holds no register when the tree is built would stop the balance step on a
       division by zero.
     - minor
     - Such a tap is reported and left out of the balance.
     - The clock tree step's log
   * - C5
     - Each trunk net carried its buffer's name, which the netlist's readers refuse (a cell and a wire of
       one name), and the test-mode note still gave the lockup latch count from before the taps.
     - minor
     - The nets are named after their buffer with ``_net`` added; the documents are written from the
       release run.
     - Sign-off checks ``gatesim``, ``equiv`` and ``parasitics``

Speed grade at 140 MHz
----------------------

The plan of the 140 MHz speed grade (the floorplan document, section Speed grade at 140 MHz, and the
constraints page, section Speed grade) had the same kind of review before any change of the RTL, on the
requirements, the plan, its constraints and configurations and the first layout built to it (run 013,
build a), with sign-off timing of that layout at both clocks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The lane closed at 7.143 ns only in sign-off's extraction (+0.039 ns). The flow's own extraction,
       which flat timing and the fill bound read, gave -0.046 ns on the corrector's first multiply, and
       the fill, timed as grounded metal, takes up to 0.24 ns more from the multiplies. ``flat-timing`` and
       ``check-fill-timing`` at 140 MHz would fail.
     - serious
     - The lane's setup repair keeps a margin at the tree and at global route (``SETUP_SLACK_MARGIN``).
     - Own checks ``flat-timing`` and ``check-fill-timing`` at 140 MHz
   * - S2
     - The lanes' clock pins came out 0.133 ns apart against the 0.10 ns target, while every lane stayed
       within 0.10 ns of the top's registers, so the own check passed: it printed the spread but judged
       only the balance against the top. Lanes 2 and 3 had a delay cell of some 0.15 ns that the routed
       trim could not take out without overshooting.
     - serious
     - The routed trim resizes a lane's driver and the delay cell ahead of it to the size that brings it
       nearest, with a tolerance of 0.03 ns. ``clock-balance`` also fails on the pins' spread and on every
       insertion and skew target of the clock plan, each with a bad case.
     - Own check ``clock-balance`` at both clocks; the balance as built in each run record
   * - S3
     - The plan's SRAM lead left out the 5% derate on the two clock paths: the effective lead as built was
       0.45 ns in the lane and 0.54 ns at the top against the 0.55 and 0.70 ns planned, so the needed lead of
       0.34 ns did not follow from the table's data, and a read at the upper end of the Liberty's
       clock-to-data range would miss.
     - minor
     - The budget is written with the derated latencies and the pessimism removed, and states the output
       load that the reads rely on.
     - Sign-off setup at 7.143 ns on the routed layouts
   * - S4
     - The constraints page and the class budgets left out the 0.26 ns setup uncertainty from the room
       inside the absolute port budgets, and two rows of the budget table added up to more than the period.
     - minor
     - The figures are corrected so that each row adds up to 7.143 ns or less.
     - Sign-off port timing at both clocks
   * - S5
     - The repairs time the top without its density fill, so a path that met its margin kept a
       minimum-size driver on a long wire. With the top's grid in pairs (run 022) the summer's east sum
       read +0.454 ns at 7.143 ns without the fill and -0.086 ns with it, where an ``sg13g2_xnor2_1``
       drove 764 um of the north channel (0.94 ns without the fill, 1.27 ns with it).
       ``check-fill-timing`` at 140 MHz failed.
     - serious
     - The top's last routed repair extracts the fill of a first pass as grounded metal, buffers every
       driver whose slew with it passes 1.0 ns and repairs setup to 0.2 ns (the floorplan document, section
       Routed repair with the fill).
     - Own check ``check-fill-timing`` at 140 MHz (run 023)

Row S5 did not come from that review: ``check-fill-timing`` showed it on run 022's layout.

The release run of release 1.3 (run 014) leaves these weaknesses of the speed grade, with no fault shown:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Weakness
     - Where it shows
   * - W1
     - The SRAM reads bind both levels at 7.143 ns (+0.082 ns in the lane, +0.245 ns at the top). They rely
       on one flop beside each output pin and on the lead that the tree sets from a global route.
     - Sign-off setup at 7.143 ns; the floorplan document, section SRAM reads
   * - W2
     - The lanes' clock pins lie 0.087 ns apart at the slow corner, within the 0.10 ns target but with less
       room than release 1.2's 0.039 ns, since the global route reads the east lanes some 0.04 ns early and
       the routed trim steps by a cell's size.
     - Own check ``clock-balance``
   * - W3
     - The corrector's multiplies keep their margin with the fill grounded only because the lane is
       synthesized for 6.5 ns and repaired with 0.5 ns in hand; the floating fill's real effect is not
       measured.
     - Own check ``check-fill-timing`` at 140 MHz
   * - W4
     - The physical LVS follows no net to the working set's pins at the top, since the deck removes the
       macros and the first two nets of their first bus are one net.
     - ``make check-physical-lvs``

A review of the plan for the stuck-at coverage (the test-mode note, section Observation of the SRAM inputs)
read it against the requirements and the test-mode note before the change was built, and found these
faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The observation flops drove nothing, so synthesis removed them and their XOR trees: both netlists
       were byte for byte those of release 1.3 and the coverage stayed at run 016's.
     - serious
     - The wrappers mark the flops to be kept.
     - The scan chain definition counts them (8 a lane, 48 at the top); the stuck-at run on the final
       netlists
   * - T2
     - With 9 flops a bank and the BIST pins observed, the lane synthesized to a die of 935,187 um2, over
       the outline's 935,000 um2.
     - serious
     - 4 flops a bank over the 52 functional pins, without the BIST pins (shared by both banks): 933,745
       um2. The lane is one row taller, so every layout is built again.
     - Sign-off of both levels at both clocks (die area, timing)
   * - T3
     - Synthesis taps some trees ahead of the inverter that drives the macro pin, so those inverters stay
       seen only through the macro: 576 pin faults in the lanes and 748 at the top on a trial synthesis.
     - minor
     - None while the targets hold; the coverage report counts them as ATPG-untestable.
     - Stuck-at run, class AU by unit
   * - T4
     - The expected coverage did not follow from the plan's own figures.
     - minor
     - The derivation is stated and the figures are marked as estimates until the stuck-at run gives them.
     - Stuck-at run on the final netlists

The stuck-at work of release 1.4 (runs 016 to 018) leaves these weaknesses, with no fault shown:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Weakness
     - Where it shows
   * - W5
     - The top's test coverage clears its 97% by about 27 pin faults (97.03%). A change that adds logic seen
       only through a macro at the top can take it under.
     - ``make atpg``, the coverage report by level
   * - W6
     - Run 017 classed 838 collapsed faults redundant on quaigh's word alone, and 8 of its pin faults had a
       pattern (run 018). The prover now decides the class, but it reads the same capture model as the fault
       simulator, so an error in that model (a cell's function, a held pin) would mislead both alike. Its
       control shows only that detected faults come back satisfiable.
     - The coverage report, classes UR and AU (detected only through an unknown value)
   * - W7
     - Stuck clock pins and clock buffers are counted detected by the chain test from the tree's structure
       (a chain flop below stops shifting), not by simulation; the chain test's other faults are simulated
       from all-0 and all-1 start states only.
     - The coverage report, class DC
   * - W8
     - Inverters and buffers that synthesis or placement put between a tree's tap and a macro pin stay seen
       only through the macro (T3), and the banks' BIST pins are not observed.
     - The coverage report, class AU by unit
   * - W9
     - The routed tap trim picks its delay cell by the delay measured right after inserting it, before the
       new nets are routed; only ``clock-balance`` on the routed result checks where it lands.
     - Own check ``clock-balance``
   * - W10
     - quaigh 0.0.5 ends a cone's job without a pattern for some testable faults of that cone, though it
       reports none left: pin B of ``_11092_`` stuck at 1 is satisfiable on quaigh's own network of that cone
       and none of its 3,021 patterns there detects it (run 018). The flow no longer counts on quaigh's end.
     - ``build/atpg/atpg.log``, the prover's line on quaigh's faults
   * - W11
     - 27 collapsed faults stay undetected. Each can change a flop's next state or a scan output in some
       shift cycle, but the chain test's two loads from all-0 and all-1 start states do not show them, and
       no pattern is made for them.
     - The coverage report, class ND

Power recovery of release 1.5
-----------------------------

The power plan of release 1.5 (the power document, sections Measures and Hazards) and its RTL change had a
review against the specification, the interface document and the test-mode note before the layouts were
built for release. The reviewer worked each hazard through the changed RTL cycle by cycle and ran its own
cases in simulation, against release 1.4 as well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The collar's new gate group can come out early or late against the lane's other registers. The
       flow balances a gate's group only with whole delay cells (0.15 ns the smallest) and refuses one that
       leaves the group more than 0.03 ns late. Left 0.10 ns early, the port B read path into its flops,
       the lane's worst at 7.143 ns (+0.094 ns in release 1.4), would lose about 0.095 ns and fail at
       140 MHz. Left late, it would set the lane's target and add latency to every other group.
     - moderate
     - None needed as built: a delay cell took the group from 0.953 ns to 1.070 ns, 0.033 ns early at the
       tree, and the read path kept +0.096 ns in the flow's timing. The balance of the gate groups is
       reported in every run record.
     - Sign-off setup at 7.143 ns (``tbims_lane_140``); ``clock delays`` lines of the lane's tree
   * - P2
     - ``bist_en`` pulsed with events in flight: an event whose read the BIST hold masks takes a stale
       word. With a read skipped before it, the stale word differs from release 1.4's (events to bins 5, 5,
       hold, 7 write 106 against release 1.4's 1,288,493,406, where 108 is right). Both releases miscount
       and the outputs differ. The new assertion on unforwarded counts missed it, since it read the event
       reads before the hold.
     - minor
     - The assertion takes the hold into account and now fires on this case. The specification states that
       ``bist_en`` changes only while the lane's pipeline holds no event, as the top's MBIST start ensures;
       the lockstep traffic keeps to that rule.
     - Lane lockstep; the reviewer's case with ``bist_en`` pulses in traffic fails on the assertion
   * - P3
     - The plan called the new gate's enable testable in capture. Its AND and the gate's enable pin reach
       only flops that take the SRAM's output, which the pattern flow masks, so these faults are
       ATPG-untestable (about 8 pin faults a lane).
     - minor
     - The plan's text is corrected.
     - Stuck-at run, classes by unit
   * - P4
     - The new branch adds a lockup latch to each lane (five to six); the test-mode note and the floorplan's
       clock section still described one gate in the lane.
     - minor
     - Documents brought up to date.
     - ``scan-check`` and ``scan-sim`` on the final netlists
   * - P5
     - Some estimates did not follow from the plan's figures: a skipped read still costs the 0.32 pJ of a
       disabled port (2.81 mW a lane, not 2.84 mW); the timer's error for tied enables counts both ports
       (about 4.5 mW a lane, not 2 mW); the power target was not stated.
     - minor
     - Figures restated and the target given.
     - None needed

The reviewer found these cases safe: a bank swap (the compare holds the bank), a chip or frame boundary
with events early or late by two cycles (each event carries its chip's bin and bank), a clear (a flush
that drops an event's forward source drops the event too), a readout of the other bank (the readout's
reads are never skipped), a lane reset in traffic (all valid flags clear together), a saturated count,
gaps of one and two idle cycles (with one the older forward supplies the count, with two the read is
made), the gate's enable in shift (open through its test input) and capture (its functional enable), and
port B compares back to back, at BIST exit, with ``bist_clear`` and with a reset during MBIST. It ran the
lane lockstep for 4 million cycles and a side-by-side accumulator bench for 1.2 million with random
flushes, resets, gaps and bank swaps, without a difference.

Register port and TAP crossings
-------------------------------

Three defects of the register front end and the TAP were found after release 1.5's layouts were signed
off, each with a failing case worked through the RTL; a fourth case of the same cause was found while
mending them. Zero-delay simulation clears every bit of a reset at once, so the first, second and fourth
show only with a model of the reset's skew.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``reg_rst_n`` falls in the ``clk`` cycle in which the register block takes a ``TAU_RATIO`` write.
       The front-end reset cleared the request's 39 field bits, each at its own time, so the edge that
       ends the access can take word address 1 (``CONTROL``) with ``write`` and ``wdata[0]`` still set
       and start acquisition; a ``SAT_COUNT`` clear can become a ``LANE_ENABLE`` write.
     - serious
     - The fields load only with the request and have no reset.
     - ``make crossings``, model ``register_reset``
   * - C2
     - ``rst_n`` falls at the ``reg_clk`` edge at which the front end completes an access. A core-ready
       flag cleared asynchronously by the core reset fed the decision of ``state``, ``request``,
       ``reg_ack`` and ``reg_rdata``, and the read data was cleared too: the port could hang with
       ``reg_ack`` high or low, or acknowledge half-cleared data.
     - serious
     - The flag is gone: completion follows the synchronized acknowledge alone, and the read data has
       no reset. An access that the core took before the reset can complete in the next three
       ``reg_clk`` edges, as the interface states.
     - ``make crossings``, model ``core_reset``; top bench run ``resets``
   * - C3
     - ``MBIST_START`` acted at the rising edge of ``tck`` that leaves Update-DR. A tester that parks
       ``tck`` low after the falling edge in Update-DR saw no MBIST, and a ``trst_n`` pulse then
       cancelled it. The instruction register was updated the same way.
     - moderate
     - The start request and the instruction register update on the falling edge of ``tck`` in
       Update-DR and Update-IR.
     - Top bench run ``mbist``
   * - C4
     - The core reset clears the MBIST status bits that the TAP takes through its synchronizer. A reset
       at the sampling edge can put DONE with a fail bit already cleared into one sample, which reads as
       a pass at Capture-DR.
     - moderate
     - The TAP keeps a copy that takes a value only once two synchronized samples agree.
     - ``make crossings``, model ``tap_status``

Release 1.5 (runs 020 to 023) leaves these weaknesses:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Weakness
     - Where it shows
   * - W12
     - The read skip's saving rests on the share of events whose bin and bank repeat within two events:
       87.5% in both benches' workloads, where chips are 8 cycles long and events come every cycle. With
       bins spread at random it saves almost nothing, and the lane's power returns to about 12.3 mW.
     - The power document, section Results; ``make power-breakdown``
   * - W13
     - The lane's observation taps stay where synthesis left them, so the buffers and hold cells that its
       layout puts between a tap and a bank pin stay seen only through the macro; the lanes' margin over
       97% is 1.44%, but a rebuilt lane can lose some of it as the top lost 0.10% in run 020.
     - The coverage report, class AU by unit
   * - W14
     - The top's moved taps are held only by the stuck-at run and sign-off's equivalence (with
       ``test_mode`` low the observation flops hold, so equivalence does not see the trees at all); no
       own check compares each moved tap with its chain.
     - ``build/tbims/results/.../5_2_observe_retap.log``; ``make atpg``
   * - W15
     - The lane counts correctly only while ``bist_en`` changes with no event in its pipeline, in every
       release. The top keeps to this, and an assertion reports a break of it in simulation, but no
       gate-level check covers it.
     - The specification, section Lane (BIST collar); the design review, row P2
   * - W16
     - The reset-skew bench models a reset as its value reaching each bit at a set moment, at one edge
       and one clock phase a case. Metastability and late resolution are not modelled, and the TAP's
       status is modelled only after a finished run, not during one.
     - The verification document, section Reset skew
   * - W17
     - The design acknowledges an access taken before a core reset at the first or second ``reg_clk``
       edge after ``rst_n`` falls; the third edge that the interface allows is not reached in any run.
     - Top bench run ``resets``
   * - W18
     - The drop analysis joins each cell's supply pin to the nodes of the pin's shapes by 1 mOhm links, so
       along a stretch of abutting cells a follow-pin rail has almost no resistance in the analysis and
       carries part of the current between via stacks that the drawn rail, at 0.31 Ohm/um, would leave to
       the grid above. ``check-grid-current`` reads each rail's current along its whole length from the
       analysis's network solved again, the links included, so its figure is the analysis's and is higher
       than the drawn rail's.
     - Run 022, section The check
   * - W19
     - The top's routed repair with the fill reads the fill of a first pass through the finish, drawn
       before that repair, the hold repair and the move of the observation taps. The final fill differs
       around the nets that these route again, and with it 6 nets have a driver slew of 1.0 to 1.10 ns,
       over the repair's bound of 1.0 ns. The summer has no placement guide, so its first stage keeps
       wires of 0.7 to 0.9 mm, driven now by the repair's buffers.
     - Run 023, section Result; ``check-fill-timing``

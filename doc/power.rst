Power
=====

The block's power is sign-off's figure: the final netlist runs the bench's workload, every pin's activity
is annotated, and the power is computed with the typical corner's Liberty and the extracted parasitics at
115 MHz. The whole block is the top's own cells plus four times the lane's own figure, the lane's taken
from the lane bench's workload. The SRAMs' power comes from the kit's typical-only tables, so every SRAM
figure below is an estimate. ``flow/power_breakdown.py`` splits sign-off's instance table by group and by
unit, and ``flow/register_loads.py`` counts, on the RTL mapped to generic registers under the same
workload, how often each register group loads and how often each bank is read and written
(``make power-breakdown``).

Where the power goes
--------------------

Release 1.4 (run 019, on the layouts of run 018) at the workload, 115 MHz:

.. list-table::
   :header-rows: 1

   * - Group
     - Lane (mW)
     - Top's own (mW)
     - Whole block (mW)
   * - SRAMs (estimate)
     - 8.295
     - 4.220
     - 37.40
   * - clock network
     - 1.179
     - 4.906
     - 9.62
   * - registers
     - 2.900
     - 10.188
     - 21.79
   * - logic
     - 0.333
     - 0.695
     - 2.03
   * - fill, spares
     - 0.018
     - 0.111
     - 0.18
   * - total
     - 12.724
     - 20.120
     - 71.02

The lane's banks take 65% of the lane and 47% of the whole block. Each bank is read through port A and
written through port B. A read costs 36.0 pJ and a write 42.3 pJ in the kit's typical table, so at
115 MHz one access per cycle costs 4.14 mW (read) or 4.86 mW (write).

.. list-table:: Lane bank accesses per cycle at the lane bench's workload
   :header-rows: 1

   * - 
     - Bank 0
     - Bank 1
   * - reads, release 1.4
     - 0.4517
     - 0.4261
   * - writes
     - 0.4771
     - 0.4514
   * - reads that the function needs
     - 0.0979
     - 0.0947

The workload counts 0.783 events per cycle, with a chip 8 cycles long, so most events land in the bin of
the event before them. 0.685 events per cycle (87.5% of those counted) take their count from the
forwarding path. Their reads are made and never used. The reads that the function needs are the events'
reads that are not forwarded (0.098 per cycle, all in the bank being filled) and the readout's reads
(0.095 per cycle). Every write is needed: each event writes its count and the readout clears every bin it
has read.

The rest of the lane is mainly the clock-pin power of registers that load in every cycle: 1,284 of its
1,331 registers are clocked in most cycles. The registers' clock pins take about 2.50 mW of the lane's 2.90
mW of registers and about 9.26 mW of the top's 10.19 mW, an estimate from the idle run below, in which
only the clocks and a few counters move. The accumulator's pipeline (0.91 mW) and the input registers
(0.42 mW) load a new value in every cycle by design. The BIST collar's registers take 0.56 mW although
no test runs, 0.34 mW of it in the 64 flops that take port B's read data in every cycle for a compare
that only MBIST makes.

At the top the registers are half of the top's own power. The channel pipelines that carry the sequence
broadcast, the event pins and the lanes' configuration take 2.74 mW, sequence and frame control 1.96 mW,
the output stage 1.65 mW and the register port 1.12 mW. Of the top's registers on the free clock, 2,466
bits load in every cycle, and groups of about 370 bits (configuration, frame counters, the K divider)
load in fewer than 1% of the cycles.

Measures
--------

.. list-table:: Measures taken in release 1.5
   :header-rows: 1

   * - Measure
     - Expected saving at 115 MHz
     - Depends on
     - Timing at 7.143 ns, area, coverage
   * - An event's bank read is not made when one of the two events ahead of it has the same bank and bin,
       because the forwarding path supplies its count (accumulator)
     - 0.685 reads per cycle at 35.7 pJ (a read less the 0.32 pJ that a disabled port still takes): 2.81 mW
       a lane, 11.2 mW for the whole block (estimate)
     - The rate of events whose bin repeats within two events. It is 87.5% of the lane bench's events. At
       bins spread at random over 511 it falls to about 0.4% and the saving with it.
     - Two 10-bit compares of registered bins join the bank's read enable, which had more than 1.5 ns of
       slack at 7.143 ns. About 30 cells, 94 um2 of synthesized area, the lane's outline unchanged. The
       compares' faults are testable through the read enable.
   * - The BIST collar's 64 flops for port B's read data are clocked through a new gate, enabled only in
       the cycle before a compare (the plan's enable, before a port B compare only, grew the lane's
       synthesized area by 1,148 um2 and its die over the goal, run 020)
     - 64 registers at about 5 uW each (sign-off's figure for these flops in release 1.4) and part of the
       tree below them: about 0.35 mW a lane, 1.4 mW for the whole block
     - Nothing in functional use, since the compare is made only in MBIST
     - A new gated branch of 64 sinks, balanced to the lane's registers by the clock flow. The port B read
       path into these flops binds the lane at 7.143 ns, so the group must not come out early. The gate's
       enable reaches only flops that take the SRAM's output, so its faults are untestable by capture (about
       eight pin faults a lane).

The target of release 1.5 is a whole block at least 5% below release 1.4 (67.47 mW at most) with no lane
above release 1.4. Together the two measures are expected to bring the whole block from 71.02 mW to about
58 mW, 18% below release 1.4, and each lane from 12.72 mW to about 9.6 mW.

.. list-table:: Measures not taken
   :header-rows: 1

   * - Measure
     - Estimate
     - Reason
   * - Drive port A's read enable and port B's write enable from the port's memory enable, instead of
       tying them
     - 0.13 mW a lane (the clock energy of a disabled port with its read or write enable high: 0.32 pJ and
       0.54 pJ a cycle)
     - The timer multiplies the probabilities of the pins in a Liberty ``when`` condition as if they were
       independent. With the read or write enable and the memory enable on one net an access would count as
       p squared, so sign-off's figure would fall by about 4.5 mW a lane at release 1.4's access rates (3.1
       mW at release 1.5's) that the silicon does not save.
   * - A write is not made when the next event writes the same word one cycle later
     - About 2 mW a lane at the bench's workload
     - Not equivalent at the lane's ports: a BIST hold or a flush that drops the next write leaves the word
       without either count, and at the lane's own ports ``bist_en`` may rise with events in flight.
   * - Gates for the top's configuration, frame counter and divider registers (about 370 bits that load in
       fewer than 1% of the cycles)
     - About 1.5 mW with their share of the tree
     - Each is a new branch to balance against the lanes, where the top's skew (0.220 ns) has 0.08 ns left
       to its target, and the top's coverage clears 97% by about 27 faults. The two measures above meet the
       target without them.
   * - A gate for the output stage's two-entry buffer and output register (320 bits, loaded in 6.9% of the
       cycles)
     - About 1.1 mW
     - The output register loads on ``out_ready`` from the pin, which would then set up a gate ahead of the
       tree at the output budget.
   * - Operand isolation of the corrector's multipliers
     - Under 0.1 mW a lane
     - The corrector's clock already runs only during a readout (7% to 10% of the cycles).
   * - Smaller cells off the critical paths, other leaf buffers and slew aims
     - Not estimated
     - Not tried in this release.

Hazards
-------

A skipped read is safe exactly when the count that it would have given is never used. The event at the
bank's read port in cycle t reaches the increment in cycle t + 2. There ``forward_last`` compares it with
the event that was one stage ahead (``taken`` at cycle t) and ``forward_prior`` with the event two stages
ahead (``fetched`` at cycle t). Both compares use the same bin and bank registers that the read decision
uses in cycle t, and a flush that removes one of those events in cycle t or t + 1 removes the later event
with it. The read is skipped only when one of the forwards will select its value, so the registered read
data is not used. An assertion in the accumulator checks that every count that is not forwarded comes
from a read made two cycles earlier, and a second one that no read meets a write of the same word.

The skip relies on every event that reaches the increment having had its read made or forwarded. A BIST
hold that masks an event's read breaks this in every release (the event then counts from a stale word),
so ``bist_en`` may change only while the lane's pipeline holds no event. The top's MBIST start waits for
idle lanes, and the assertion on unforwarded counts takes the hold into account, so a bench that breaks
the rule is told.

The collar's gated flops hold their last value in functional use. The compare reads them only in the
cycle after the gate has been open, in MBIST, and in scan shift the gate is open through its test input.
The gate is a new clock branch, so each lane's chains gain one lockup latch where a segment leaves it.
The flow moves the gate beside the corrector's, onto the root's net, and balances its group with delay
cells when it comes out early. A group left early by less than the smallest step shortens the port B read
path into these flops, which binds the lane at 7.143 ns.

Results
-------

Release 1.5 against release 1.4 at the workload, 115 MHz, from sign-off (run 020; SRAM figures are
estimates):

.. list-table::
   :header-rows: 1

   * - Group
     - Lane, 1.4
     - Lane, 1.5
     - Top's own, 1.4
     - Top's own, 1.5
     - Whole block, 1.4
     - Whole block, 1.5
   * - SRAMs (estimate)
     - 8.295
     - 5.478
     - 4.220
     - 4.221
     - 37.40
     - 26.13
   * - clock network
     - 1.179
     - 1.117
     - 4.906
     - 4.790
     - 9.62
     - 9.26
   * - registers
     - 2.900
     - 2.478
     - 10.188
     - 10.149
     - 21.79
     - 20.06
   * - logic
     - 0.333
     - 0.312
     - 0.695
     - 0.857
     - 2.03
     - 2.11
   * - fill, spares
     - 0.018
     - 0.018
     - 0.111
     - 0.111
     - 0.18
     - 0.18
   * - total (mW)
     - 12.724
     - 9.402
     - 20.120
     - 20.128
     - 71.02
     - 57.74

The whole block draws 57.74 mW, 18.7% below release 1.4 and 9.73 mW under the target of 67.47 mW; each
lane draws 9.40 mW, 26.1% below. At 140 MHz the whole block draws 70.04 mW (release 1.4: 86.20 mW) and
each lane 11.43 mW (15.47 mW). The top was built again with the register port and TAP mend (run 021) and
with its new supply grid (run 022) and the routed repair with the fill (run 023), which add no power
measure: in run 023 the whole block draws 57.94 mW at 115 MHz and 70.28 mW at 140 MHz, with the lanes
unchanged. By measure:

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving a lane (mW)
     - Whole block (mW)
     - Depends on
   * - Read skip: bank reads 0.878 to 0.193 per cycle
     - 2.817 in the banks (estimate), 0.078 in the accumulator's read-data flops, which no longer see new
       data on a skipped read
     - 11.58
     - The share of events whose bin and bank repeat within two events: 87.5% at both benches' workloads.
       The saving falls in proportion to it, to nearly nothing for bins spread at random.
   * - Collar gate
     - 0.335 in the collar's registers, 0.062 in the tree
     - 1.59
     - Nothing in functional use
   * - Top, other changes
     - 
     - -0.01
     - The top's layout built again on the new lane views: 0.116 mW less in its clock tree; 0.19 mW more in
       the 263 buffers that carry the moved observation taps (the test-mode note, section Observation of
       the SRAM inputs), which follow the working-set SRAMs' input nets

Writes stay at 0.928 per cycle a lane, all needed. The working-set SRAMs are unchanged.

Idle power
~~~~~~~~~~

``make idle-power`` simulates each level's final netlist with the clock running at 115 MHz and the block
idle: reset released, both banks of every lane cleared, no event, acquisition not started, the register
port and the TAP quiet (the TAP held in reset). It computes the power of a 2,000-cycle window from the
same Liberty, layout, typical parasitics and constraints as sign-off's power run, in ``openroad``
(``flow/idle_power.tcl``), and holds the method to sign-off's workload figure at both levels on every run.

.. list-table:: Idle power, 115 MHz (mW)
   :header-rows: 1

   * - Part
     - Release 1.4 (run 019)
     - Release 1.5 (run 020)
   * - lane
     - 3.769
     - 3.392
   * - top's own cells
     - 13.859
     - 13.825
   * - whole block
     - 28.94
     - 27.39

In run 023 the whole block draws 27.55 mW idle, the top's own cells 13.99 mW.

Idle, registers and the clock tree take 96% of the power: most registers are on the free clock, and only
the corrector, the collar's port B flops and the top's eight gated units stop. The collar gate saves
0.38 mW a lane here too; the read skip saves nothing, since no event reads.

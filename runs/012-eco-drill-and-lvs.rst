Run 012: metal-only ECO drill and the lane's physical LVS on release 1.2
========================================================================

This run repeated on the release 1.2 layouts the two drills of run 009: ``make eco-drill THREADS=4
SIGNOFF_FLAGS=--record``, which puts each level's test change on its spare cells in the metal and via
layers alone and signs off the result with the base layers, pins and outline frozen, and ``make
check-physical-lvs THREADS=4``, the kit's LVS deck on the lane's GDS against its hand-off physical
netlist. Both ran on the layouts of build f of run 010, whose final DEFs equal the release run's (run
011) byte for byte.

ECO drill
---------

The test changes are those of release 1.1 (``eco/``): an event sent to a disabled lane pulses
``stat_late`` a cycle later, and the TAP's IDCODE version goes from 1 to 2.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares taken
     - Nets rerouted
     - Setup, slow (sign-off)
     - Hold (sign-off)
     - Verdict
   * - ``tbims_lane``
     - one flop (``spare_16_flop0``), two NOR2 and two inverters, all in cluster 16
     - 14, on Metal1 to Metal5, one clock leaf among them
     - +0.919 to +0.827 ns
     - +0.058 to +0.059 ns
     - SIGNOFF PASS, 30 checks, ``frozen`` included
   * - ``tbims``
     - seven gates in clusters 1 and 6 of the west column
     - 17, on Metal1 to Metal4
     - +1.151 ns, unchanged
     - +0.098 ns, unchanged
     - SIGNOFF PASS, 31 checks, ``frozen`` included

The lane's change lengthens the path from the lane enable into ``stat_late`` through the spare gates,
which took 0.09 ns of the lane's worst setup slack, as in run 009. The runs wrote their figures to
``runs/signoff.csv`` (rows ``tbims_lane_eco`` and ``tbims_eco``). ``make eco-bad`` passed with both of its
refusals.

Physical netlist in the kit's LVS
---------------------------------

The physical netlist takes its cells' circuits from the kit's standard-cell CDL as installed. The check
now records the digest of the file that it read and stops on any other::

   6f629dc6b0d21df83fba7deb462a11217dd4b0737e99cd18a0a05ab876667c9a  /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl

With ``CELL_CDL_SHA256`` set to another digest the check stops before the deck runs (``the cell CDL is not
the file the release was checked with``).

.. list-table::
   :header-rows: 1

   * - Case
     - Time
     - Memory
     - Result
   * - Lane GDS against its physical netlist (37,706 instances)
     - 19 min
     - 0.98 GB
     - ``Congratulations! Netlists match.``; all 976 macro pin labels on their nets
   * - Two NAND outputs swapped in the netlist (``_11138_`` and ``_11167_``)
     - 20 min
     - 0.99 GB
     - ``Netlists don't match``, ``circuit tbims_lane: NoMatch``, 55 of 56 circuits matched; the two
       swapped cells named first, then three other cells
   * - Two nets of the macro's first bus swapped
     - under a minute
     - 
     - the pin check names the two pins

The kit's SRAM is held to the kit's GDS and given to the deck as pins, as in run 009.

What was not run
----------------

The top was not run through the LVS deck.

This record first said that the match rested on the copy of the cell CDL rebuilt by hand during release
1.1 (run 009). The digest above is that of the kit's file as installed, so this run read the kit's own
cell CDL, and the match rests on it.

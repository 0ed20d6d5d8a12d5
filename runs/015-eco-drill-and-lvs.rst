Run 015: ECO drill at 140 MHz and physical LVS of both levels on release 1.3
============================================================================

Both ran on run 013's build d, whose final DEFs equal the release's (run 014). ``make eco-drill
SIGNOFF_FLAGS=--record THREADS=3`` put the test changes of ``eco/`` into each level's layout on its spare
cells, in the metal and via layers alone, and signed off each result at 7.143 ns, with the base layers,
pins and outline of the release frozen. ``make -j3 check-physical-lvs PIN='nice -n 10'`` ran the kit's LVS
deck on each level.

ECO drill
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Spares taken
     - Nets routed again
     - Setup at 7.143 ns, flow, before and after
     - Sign-off
   * - Lane
     - a flop and four gates (two NOR, two inverters)
     - 15, one of them moved by the router
     - +0.087, +0.087
     - SIGNOFF PASS (30 checks, ``frozen`` among them); setup +0.082 ns, hold +0.083 ns, as the release
   * - Top
     - five gates (two NOR, an AND-OR, two inverters)
     - 12
     - +0.240, +0.240
     - SIGNOFF PASS (31 checks, ``frozen`` among them); setup +0.245 ns, hold +0.122 ns; DRC with the kit's extra rules took 55 minutes

In release 1.2 the lane's change cost 0.09 ns of setup at 8.695 ns through its spares; at 140 MHz it left
the lane's worst path, a bank read, where it was. The drill therefore holds at 140 MHz at both levels. ``make eco-drill SIGNOFF_FLAGS=--record``
renewed the ECO rows of ``runs/signoff.csv`` of both levels, since the period and the layouts changed.

Physical LVS
------------

``make -j3 check-physical-lvs PIN='nice -n 10'`` passed, every verdict as expected::

   tbims_lane        match (56 circuits), 20:47, 0.99 GB; pin check: every label of the macros' pins on its net
   tbims_lane, bad   mismatch at the two swapped NAND gates, 19:23, 0.99 GB; the swapped bus bits give two misses
   tbims             match (63 of 63 circuits, the lane among them), 1:22:22, 2.49 GB
   tbims, bad        mismatch, 62 circuits match and tbims does not: four nets and 13 cells named around the
                     swapped pair, 1:22:32, 2.49 GB

The top's runs took 1 hour 22 minutes against 54 minutes on release 1.2's layout, because three runs of
the deck and the ECO drill's sign-off shared the machine; most of each goes to the deck's clean-up of the
layout netlist. The cell CDL's digest was the one recorded (6f629dc6...667c9a, the kit's file as installed).

The lanes stay cells of their own in the top's run: the top's netlist takes the lane's physical netlist as
a subcircuit, so the deck extracts and compares the lane once, and most of the top's run goes to the
deck's clean-up of the layout netlist. The flat choice was not tried.

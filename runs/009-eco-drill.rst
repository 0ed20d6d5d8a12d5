Run 009: metal-only ECO drill and the lane's physical netlist in LVS
===================================================================

This run tried the metal-only ECO flow on the release 1.1 layouts, and ran the kit's LVS deck on the
lane's hand-off physical netlist. Both used layouts whose final DEFs are byte for byte those of the release
run (run 008), built at the same thread count from the same commit. ``make eco-drill
SIGNOFF_FLAGS=--record THREADS=8`` ran at commit e1e5639, and ``make check-physical-lvs THREADS=4`` on the
release run's own build at commit ba47edf. Neither changes the released layout: the ECOs are made in
copies under ``build/eco``.

Test changes
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Change (``eco/LEVEL.patch``)
     - Registers changed
     - Spares used
   * - ``tbims_lane``
     - An event that arrives while the lane is disabled (``cfg_enable`` low) pulses ``stat_late`` a cycle
       later, through a new register ``dropped``. The lane bench counts those events as late.
     - ``dropped`` (new), ``stat_late`` (next state)
     - cluster 13: ``flop0``, ``nor0``, ``nor1``, ``inv0``, ``inv1``
   * - ``tbims``
     - The TAP's IDCODE version field goes from 1 to 2 (0x1B1D5001 to 0x2B1D5001). The top bench
       expects the new value.
     - ``u_tap.dr[28]``, ``u_tap.dr[29]`` (next state)
     - cluster 6: ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv1``, ``andor0``; cluster 1: ``nor1``

In the lane the new flop's clock went to the nearest leaf net of the core clock with room
(``clknet_leaf_65_clk``, now 8 loads) and its reset to a net of the lane's reset (``net2810``, 7 loads).
The IDCODE bits came out as functions of the nets that the old bits read, so no tie was needed. The new
synthesis of the lane also holds six multiplier registers that the release's synthesis dropped and that
no endpoint reads; the flow leaves them out, and sign-off's equivalence check passes without them.

.. list-table:: Routing of the ECOs
   :header-rows: 1

   * - Level
     - Nets touched by the edit
     - Nets that differ from the release
     - Layers touched
     - Router and antenna faults
   * - ``tbims_lane``
     - 13
     - 13
     - Metal1 to Metal5, Via1 to Via4
     - 0 and 0
   * - ``tbims``
     - 16
     - 17 (``clknet_leaf_12_tck`` moved to clear a Metal2 short)
     - Metal1 to Metal4, Via1 to Via3
     - 0 and 0

.. list-table:: Worst slack in ``func`` before and after, the flow's timing on the routed databases (ns)
   :header-rows: 1

   * - Level
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - ``tbims_lane``
     - 0.885
     - 0.762
     - 0.070
     - 0.070
   * - ``tbims``
     - 0.933
     - 0.933
     - 0.100
     - 0.101

The lane's worst path after the change runs from ``ev_time_q[1]`` to ``stat_late``: the new OR gate sits
in cluster 13, about 100 um from the status register, since spares are chosen by distance and not by
timing.

Sign-off of the ECOs
--------------------

``make eco-drill SIGNOFF_FLAGS=--record THREADS=8`` gave SIGNOFF PASS at both levels, the first runs of
these configurations, whose figures it wrote to ``runs/signoff.csv``::

   tbims_lane_eco  PASS  frozen 17 of 17   PASS  equiv 6 of 6    PASS  rtl 7 of 7     PASS  bench 10 of 10
   tbims_lane_eco  PASS  gatesim 14 of 14  PASS  slack 84 of 84  PASS  lvs 10 of 10   PASS  drc 3 of 3 (422 s)
   tbims_lane_eco  figures: setup_slack_ns=0.89016 hold_slack_ns=0.068241 power_mw=13.04 synth_cells=12197
   tbims_lane_eco  SIGNOFF PASS tbims_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   tbims_eco       PASS  frozen 17 of 17   PASS  equiv 6 of 6    PASS  rtl 6 of 6     PASS  bench 17 of 17
   tbims_eco       PASS  gatesim 24 of 24  PASS  slack 96 of 96  PASS  lvs 11 of 11   PASS  drc 3 of 3 (2,454 s)
   tbims_eco       figures: setup_slack_ns=1.0455 hold_slack_ns=0.09249 power_mw=73.63 synth_cells=11160
   tbims_eco       SIGNOFF PASS tbims_eco: 31 passed; not applicable: rebuilt, faults, record

``frozen`` held the cells, their places and the fill cells (``base_layers``), the pins and the outline to
the release's final DEF, and the metal and via layers to it but for the nets of the report (13 in the
lane, 17 at the top). The sign-off setup slack of the lane fell from +0.969 to +0.890 ns with the new
path through cluster 13; every other sign-off figure stayed within 0.001 ns of the release's. ``make
eco-bad`` passed: the lane's change with only the NAND and NOR spares allowed stopped with ``not enough
spares: the change needs 1 sg13g2_dfrbp_1 and the level has 0 free``, and the cone with one NOR made a
NAND stopped at the simulation check.

Physical netlist in the kit's LVS
---------------------------------

``make check-physical-lvs THREADS=4`` ran on the release run's build:

.. list-table::
   :header-rows: 1

   * - Case
     - Time
     - Memory
     - Result
   * - Lane GDS against its physical netlist
     - 31 min
     - 0.98 GB
     - ``Congratulations! Netlists match.``, 57 of 57 circuits; all 976 macro pin labels on their nets
   * - Two NAND outputs swapped in the netlist
     - 25 min
     - 0.99 GB
     - ``Netlists don't match``, ``circuit tbims_lane: NoMatch`` on ``_11137_`` and ``_11166_`` alone
   * - Two nets of the macro's first bus swapped
     - under a minute
     - 
     - the pin check names the two pins

The kit's SRAM is held to the kit's GDS and given to the deck as pins, since the deck does not match the
macro's own CDL against its GDS. Most of each run goes to a clean-up pass in the deck, driven by the
router's via cells and the fill.

These results were obtained with a hand-rebuilt copy of the kit's standard-cell CDL. Earlier on the same
machine the installed file had been cut short by a mistyped command, and it was rebuilt from the flow
platform's copy of the same file and the cell blocks that survived. Its 84 subcircuits and their device
lists match the kit's, but device names inside some cells may differ from the kit's original. The
physical netlist takes its cells' circuits from that file, so the match above is a match against that
copy. Release 1.2 (run 012) repeats the check with the file's digest recorded.

Weaknesses
----------

- The changed registers, the reuse of nets and the checks of the edit rest on 16,384 random patterns;
  sign-off's equivalence check against the new synthesis is the proof.
- The ``[frozen]`` exceptions on the metal layers are the nets that the flow's own report names as
  rerouted, so the base layers, pins and outline are the independent guard.
- A spare flop that a fix uses is outside the scan chains.
- The two ECOs are separate: the top's ECO uses the release's lane.
- The netlist MBIST bench (``tests/netlist/``) still expects the release's IDCODE, so it is not run on the
  top's ECO.

Runs
====

Each run is named in the table and, where it decided something, has its own record in this folder. Times are wall-clock on the project's 15-core machine. All timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, with ideal clocks before the tree. Hold is at the fast corner, with 5 ps of uncertainty. Figures of a stage ahead of routing rest on estimated parasitics (placement, or global route) and only steer the next stage. The sign-off logs in ``reports/`` are the tool's output as written, with the absolute path of the build folder shortened to ``build/`` and the path of a lock folder outside the checkout to ``<lock folder>``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - ``lanes`` (``lanes.rst``)
     - synthesis at 6, 7, 8 lanes
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 18,080 / 19,657 / 20,949 with macros
     - 74,966 / 84,879 / 92,315
   * - ``place-1`` (``place-1.rst``)
     - detailed placement, 256 x 128 um
     - -260.4
     - -32,206
     - not run
     - not run
     - not run
     - 11,901
     - 93,878
   * - ``place-2`` (``place-2.rst``)
     - detailed placement, 256 x 128 um
     - -170.2
     - -16,644
     - not run
     - not run
     - not run
     - 12,116
     - 96,028
   * - ``place-3`` (``place-3.rst``)
     - detailed placement, 256 x 128 um
     - -79.2
     - -3,879
     - not run
     - not run
     - not run
     - 12,204
     - 96,768
   * - ``place-4`` (``place-4.rst``)
     - detailed placement and setup repair, 284 x 141.48 um
     - -3.0
     - -16.7
     - not run
     - not run
     - not run
     - 12,191
     - 96,661
   * - ``cts-1`` (``cts-1.rst``)
     - clock trees, macro clock taps, setup and hold repair (placement parasitics)
     - -11.0
     - -11.9
     - +7.7
     - not run
     - not run
     - 13,178 (with taps)
     - 103,905 (legalized cells)
   * - ``route-1`` (``route-1.rst``)
     - global route with repair, detailed route (global-route parasitics, then extracted)
     - -1.1 at global route, +6.2 extracted
     - -1.7 at global route, 0 extracted
     - +7.8 at global route, -0.6 extracted (3 endpoints)
     - 0
     - 0 router violations
     - 13,125
     - 105,034
   * - ``signoff-1`` (``signoff-1.rst``)
     - whole sign-off run on route-1
     - +6.2
     - 0
     - -0.6 func, -87.8 shift (scan and reset inputs)
     - 0
     - 0 (drc passes)
     - 13,125
     - 105,034
   * - ``eco-1`` (``eco-1.rst``)
     - hold buffers in both modes, incremental route, extraction
     - +6.3
     - 0
     - +3.5 func (flow's extraction)
     - 0
     - 0 router violations
     - 13,129
     - 105,093
   * - ``signoff-2`` (``signoff-2.rst``)
     - whole sign-off run on eco-1
     - +6.3
     - 0
     - func met; shift -59.6 (8 scan-input chain heads)
     - 0
     - 0 (drc passes)
     - 13,129
     - 105,093
   * - ``eco-2`` (``eco-2.rst``)
     - hold buffers, shift mode timed at each corner, incremental route, extraction
     - +6.3
     - 0
     - +3.0 func (flow's extraction)
     - 0
     - 0 router violations
     - 13,131
     - 105,119
   * - ``grid-trials`` (``grid-trials.rst``)
     - supply grid variants rebuilt on eco-1's layout (drop only), and a run with the new grid to global route
     - -5.6 at global route (new grid)
     - -47.2 at global route
     - +7.4 at global route
     - 0
     - not run
     - not run
     - not run
   * - ``signoff-3`` (``signoff-3.rst``)
     - whole sign-off run on eco-2, with the own checks
     - +6.3
     - 0
     - +3.0 (met in both modes at every corner)
     - 0
     - 0 (drc passes)
     - 13,131
     - 105,119
   * - ``route-2`` (``route-2.rst``)
     - clean checkout through global route with three repair rounds and detailed route, second supply grid
     - -6.6 at global route, +10.6 extracted
     - -13.6 at global route, 0 extracted
     - +10.0 at global route, +0.1 extracted
     - 0
     - 0 router violations
     - not measured
     - not measured
   * - ``eco-3`` (``eco-3.rst``)
     - hold buffers in both modes on route-2, incremental route, extraction
     - +9.7
     - 0
     - +4.0 func (flow's extraction)
     - 0
     - 0 router violations
     - 13,132
     - 105,148
   * - ``signoff-4`` (``signoff-4.rst``)
     - one ``make signoff`` from a clean checkout, synthesis to GDS, whole sign-off and own checks on eco-3; SIGNOFF PASS once the stale IR row was removed
     - +9.7
     - 0
     - +4.0 (met in both modes at every corner)
     - 0
     - 0 (drc passes)
     - 13,132
     - 105,148
   * - ``lanes-1`` (``lanes-1.rst``)
     - placement of five floorplan variants from signoff-4's synthesis (guides, wide strips, shifted band, rings facing east); east also through the tree and global route
     - -3.0 (place-4), -168.7 (guides-2), +1.3 (wide), +1.4 (shift), -3.3 (east); east -33.8 after global-route repair
     - -16.7 / -1,022.4 / 0 / 0 / -4.3
     - east +6.2 at global route
     - 0 (east)
     - not run
     - not measured
     - 96,661 / 99,585 / 96,594 / 96,405 / 96,839
   * - ``setup-endpoints`` (``setup-endpoints.rst``)
     - timing report on the final layout of signoff-4, with the 20 worst setup endpoints, their hold slack and the ``lane_ready`` cone
     - +9.7 (``lane_ready`` cone +23.9, 34th)
     - 0
     - +4.0, and at least +44.1 on the 20 endpoints
     - not run
     - not run
     - 13,132 (signoff-4)
     - 105,148 (signoff-4)
   * - ``ci-1`` (``ci-1.rst``)
     - CI through global placement without timing, scan chains and legalization, and eight broken copies
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 13,043 (global placement)
     - not measured
   * - ``mutants-5`` (``mutants.rst``)
     - design, bench, coverage and mutants on the RTL of commit 72f0ca4 with the register reads after every reset and the reset sweeps across a mailbox transfer
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - not measured
   * - ``route-3`` (``route-3.rst``)
     - route, ECO and final stages from signoff-4's clock tree with new layer adjustments, hold sessions ahead of the wires and the detailed route on 14 threads; no sign-off run
     - -1.9 at global route, +7.8 extracted
     - -2.5 at global route, 0 extracted
     - +8.8 at global route, +1.3 extracted
     - 0
     - 0 router violations
     - not measured
     - not measured
   * - ``eco-b-1`` (``eco-b-1.rst``)
     - stepping B's ECO on signoff-4's layout, final extraction and sign-off; SIGNOFF FAIL on five open nets and five pins of slew
     - +11.2
     - 0
     - +4.9 at 10 ps uncertainty
     - not run
     - 0 router violations, 5 open nets
     - 13,151
     - 105,359
   * - ``signoff-5`` (``signoff-5.rst``)
     - one ``make signoff`` of both steppings from a clean checkout of commit 23eacfc, A and B to GDS and both sign-offs; SIGNOFF FAIL for both on ``electrical`` (signal slew)
     - A +7.8, B +7.8
     - A 0, B 0
     - A +1.3, B +3.9 at 10 ps uncertainty
     - 0
     - 0 router violations in A and B
     - A 13,130.5, B 13,147.5
     - A 105,178, B 105,352 (without fill and taps)
   * - ``signoff-6`` (``signoff-6.rst``)
     - one ``make signoff`` of both steppings from a clean checkout of commit 889d2d4, A to GDS and sign-off (SIGNOFF PASS at commit 9019558); B stopped in its detailed route (DRT-1231), no B layout
     - A +11.2
     - A 0
     - A +2.2
     - 0
     - 0 router violations in A
     - A 13,131.5
     - A 105,184 (without fill and taps)
   * - ``signoff-7`` (``signoff-7.rst``)
     - one ``make signoff`` of both steppings from a clean checkout of commit 5591035, moved to 678b8b3 before B; A to GDS on a layout equal to signoff-6's (signed off there); B to GDS after one DRT-1231 retry, stopped before sign-off for the session's time
     - A +11.2, B +12.9
     - A 0, B 0
     - A +2.2, B +4.1
     - 0
     - 0 router violations in A and B
     - A 13,131.5
     - A 105,184 (without fill and taps)
   * - ``signoff-8`` (``signoff-8.rst``)
     - one ``make signoff`` of both steppings from a clean checkout of commit 6341cb6, moved to e01d7e2 during A's route; A signed off again on the same layout; B routed at the first try with its guides kept, not signed off (one net over 110 ps; routing and LVS fail on the swap session's database)
     - A +11.2, B +12.0
     - A 0, B 0
     - A +2.2, B +4.3
     - 0
     - 0 router violations in A and B; B's sign-off finds 38,885 minimum area and spacing violations on wires without patches
     - A 13,131.5
     - A 105,184 (without fill and taps)
   * - ``signoff-9`` (``signoff-9.rst``)
     - one ``make signoff`` of both steppings from a clean checkout of commit d62b195, moved to ca78b02 before B; A to GDS on the same layout as signoff-6 to signoff-8; B's slew session swaps ahead of its incremental global route and judges rerouted nets on their global routes: no net over 105 ps routed; SIGNOFF PASS for A with ``--release`` and for B with ``--record``, then B's release run and one whole ``make signoff SIGNOFF_ARGS=--release`` in the same build passed (release 1.0)
     - A +11.2, B +12.5
     - A 0, B 0
     - A +2.2, B +2.9
     - 0
     - 0 router violations in A and B
     - A 13,131.5, B 13,145.8
     - A 105,184, B 105,330 (without fill and taps)
   * - ``eco-b-2`` (``eco-b-2.rst``)
     - B's slew session twice from release 1.0's start of B, with the lists ordered by net name (byte-equal to each other), then B's hold sessions, route and final database: DEF and netlist byte-equal to release 1.0's B
     - B +12.5 (release 1.0's, same layout)
     - B 0
     - B +2.9 (release 1.0's, same layout)
     - 0
     - 0 router violations
     - B 13,145.8
     - B 105,330 (without fill and taps)
   * - ``p1`` (``area-1.rst``)
     - detailed placement and setup repair, adders, multipliers and MAC logic mapped for area
     - -113.7
     - -458.1
     - not run
     - not run
     - not run
     - 11,700 (without taps)
     - 91,228
   * - ``p4`` (``area-1.rst``)
     - detailed placement and setup repair, p1 less the reducer's adder, with activation store, ring, sequencer
     - -58.4
     - -275.4
     - not run
     - 0
     - not run
     - 11,706 (without taps)
     - 91,655
   * - ``p2`` (``area-1.rst``)
     - detailed placement and setup repair, every module mapped for area
     - -107.9
     - -1,278.8
     - not run
     - 0
     - not run
     - 11,151 (without taps)
     - 81,168
   * - ``p6`` (``area-1.rst``)
     - detailed placement and setup repair, every module but the reducer mapped for area
     - -32.0
     - -164.6
     - not run
     - 0
     - not run
     - 11,183 (without taps)
     - 81,425
   * - ``p5`` (``area-1.rst``)
     - detailed placement and setup repair, release 1.0's netlist with downsizing at placement
     - -3.0
     - -16.7
     - not run
     - not run
     - not run
     - 12,190 (without taps)
     - 96,661
   * - ``p8`` (``area-1.rst``)
     - detailed placement and setup repair, multipliers, MAC logic, activation store, ring mapped for area, core 282 um
     - -3.6
     - -15.5
     - not run
     - not run
     - not run
     - 11,895 (without taps)
     - 93,395
   * - ``p9`` (``area-1.rst``)
     - detailed placement and setup repair, compact-1's netlist on release 1.0's core
     - -4.0
     - -24.6
     - not run
     - 0
     - not run
     - 11,313 (without taps)
     - 82,940
   * - ``compact-1`` (``area-1.rst``)
     - clock tree, core 278 x 141.48 um; stopped at the start of the route stage, since its placement read -665.9 ps at global route
     - -5.8 at placement, -20.4 after the tree's setup repair
     - -44.0 at placement
     - not run
     - 0 (at placement)
     - not run
     - 11,429 at placement (without taps)
     - 84,109 at placement
   * - ``p10`` (``area-1.rst``)
     - detailed placement and setup repair, compact-1's netlist on a 275.5 um core at a placement density of 0.65; -641.0 ps at global route
     - -6.1
     - -49.7
     - not run
     - 0
     - not run
     - 11,361 (without taps)
     - 83,387
   * - ``reset-1`` (``reset-1.rst``)
     - RTL benches: the ports held low in the cycle the reset arrives and the realignment register cleared, each seen to fail on release 1.0's RTL and pass after; ``make bench-lanes`` at 6 and 7 lanes; ``make row-time`` reads 1,092 cycles on a mixed row of 15.0 bits a weight
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``signoff-10`` (``signoff-10.rst``)
     - both steppings laid out on commit b56404b's RTL from an empty build folder, ``make signoff --record``: SIGNOFF PASS for A (28 checks) and B (29), ``four_state_bad`` failed to build its bad copy behind the new port gate; superseded by signoff-11
     - A +26.7, B +16.2
     - A 0, B 0
     - A +5.2, B +3.5
     - 0
     - 0 router violations in A and B
     - A 13,050.8, B 13,059.6
     - A 103,513, B 103,624 (sign-off figure placed_cells)
   * - ``signoff-11`` (``signoff-11.rst``)
     - both steppings on commit 3444437's RTL from an empty build folder, with A's new setup session at +20 ps after its ECO; ``make signoff --record``: SIGNOFF PASS for A (28 checks) and B (29), ``guard_bands`` failed on A's setup WNS with the slow corner alone (7.6 ps against 10 ps)
     - A +20.4, B +3.7
     - A 0, B 0
     - A +2.5, B +2.5
     - 0
     - 0 router violations in A and B
     - A 13,087.2, B 13,094.7
     - A 103,513, B 103,585 (sign-off figure placed_cells)
   * - ``signoff-12`` (``signoff-12.rst``)
     - signoff-11's build from A's setup session on, at +30 ps (commit 5a0cf1c), B again, ``make signoff --record``: SIGNOFF PASS for A (28 checks) and B (29), every own check passed but the listed ``row_time`` (release 1.0.1)
     - A +31.5, B +36.9
     - A 0, B 0
     - A +2.5, B +2.5
     - 0
     - 0 router violations in A and B
     - A 13,087.2, B 13,094.8
     - A 103,513, B 103,585 (sign-off figure placed_cells)

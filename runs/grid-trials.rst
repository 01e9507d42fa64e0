grid-trials: supply grid variants on the routed layout of eco-1
===============================================================

Run signoff-2 read 3.48% of static drop on VDD and 3.53% on VSS against 2%, worst at the 64x21 table macros of lanes 1 to 4. To find a grid that meets the limit without redoing placement and routing, each trial took the final database of run eco-1, deleted every special wire and pin of both supply nets, ran ``pdngen`` again with a changed grid, regenerated the feed points with ``flow/feed_points.tcl``, and ran ``signoff run signoff/wde.toml --only ir`` on the result. Rebuilding with the unchanged grid gave back the original shapes and via counts on every layer, and the check on the unmodified layout (base) repeated the whole run's figures. No trial was routed or put through the deck.

A rough split of the 21.9 mV at the worst table macro, from the base current map: about 6 mV in M8 between the bump columns, 5 mV in M7, 2 mV in M6, 7 mV in the two M5 to M6 vias that feed the single M5 strap over the macro, and the rest in that strap, the M4 to M5 vias and the macro's pins.

=======  ===========================================================================  ======  ======
Variant  Change from ``flow/pdn.tcl``                                                 VDD %   VSS %
=======  ===========================================================================  ======  ======
base     none                                                                         3.4795  3.5286
a        M8 and M9 straps 2.0 um wide at 16 um                                        3.2403  3.2362
a2       M8 and M9 straps 2.0 um wide at 8 um                                         2.5298  2.6524
b        a2, and M5 straps of 0.12 um every 1.08 um over every macro, joined to M6    2.1790  2.1300
c        b, and M7 at 5.4 um                                                          1.5141  1.5178
d        c, with the macro straps 0.216 um wide                                       1.3337  1.3227
e        b, with the macro straps 0.216 um wide                                       1.9924  1.9594
=======  ===========================================================================  ======  ======

Straps over 2.0 um on M8 or M9 break the kit's width rules (M8.W.5, M9.W.5), so the mesh was made denser rather than wider. Only a and a2 leave every signal wire untouched, and neither meets the limit. Variant c is taken: it has 0.49 points of margin and keeps the macro straps at the width of the core straps, whose vias the deck has already passed. In d the worst drop is left at the tables that stand edge to edge, where the macro straps stop at the 2 um halo.

Against the routed wires of eco-1, the new straps of c come within spacing of 188 M5 segments on 70 nets and 41 M7 segments on 34 nets. A run of the ECO stage that rebuilt the grid with c on the routed layout, ahead of its detailed route, was stopped by the router in its third iteration, 95 minutes in:

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 410 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 100% with 257 violations.
  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin u_ingress.tail_word\[109\]$_DFFE_PP_/SE does not have access point

Grid c therefore goes into the floorplan stage (``flow/pdn.tcl``), where placement and routing see it from the start. A run of the flow from synthesis with it, on 6 threads to placement and 8 after, was stopped at the start of detailed routing, since two detailed routers don't fit in the machine's memory. Its placement summary equals that of place-4 (the grid lies above the cell rows), and global routing compares with route-1 as follows:

==============================  ===========================  ==========================
Global route                    route-1 (first grid)         grid c
==============================  ===========================  ==========================
overflow, every round           0                            0
setup WNS, before repair        -66.2 ps                     -62.3 ps
setup WNS / TNS, repair 1       -10.1 ps / -20.2 ps          -20.8 ps / -65.8 ps
setup WNS / TNS, repair 2       -1.1 ps / -1.7 ps            -5.6 ps / -47.2 ps
hold WNS, repair 2              +7.8 ps                      +7.4 ps
==============================  ===========================  ==========================

Extraction moved route-1's setup from -1.1 ps to +6.2 ps, so the new grid's layout may close setup with little or no margin. No routed layout with grid c exists yet, and the drop of 1.51% stands only as the trial's figure.

The new via arrays were put through the deck ahead of routing. The clock-tree database of the same run (grid c, placed cells, no signal wires) was written as DEF, streamed with ``flow/stream.py`` as the gds stage does, and checked with ``signoff run --only drc`` on a copy of ``signoff/wde.toml`` that names those files. The check passed with 0 judged markers on 87 of the die's 435 windows in 856 s. The 116,114 markers it reports lie in 14 rules that stock blocks break too (33 of them M9.S.8 and 17 M8.S.8), and are not judged. The other 348 windows were not run in this trial.

Run signoff-4 later routed grid c from a clean checkout (runs route-2 and eco-3): the drop read 1.51% on VDD and 1.52% on VSS, the whole deck passed on the routed layout, and setup came out at +9.7 ps after extraction.

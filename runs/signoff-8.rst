signoff-8: the clean run with B's guides kept
=============================================

``make signoff THREADS=5 SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 6341cb6, beside the locked limits, with an empty build folder, from 02:18:46. At about 03:35, while A's route stage ran its global route, the checkout was moved to commit e01d7e2, which drops the global route of every net from B's route session and gives B's route the DRT-1231 pin of signoff-6 and signoff-7 from its first try. Of A's stages it changes only a part of ``flow/eco.tcl`` that runs when an ECO stage has something to route, and A's ECO stage had nothing (below); make had read its recipes at the start. From 02:31 to 03:23 a trial of the same B route on signoff-7's B input shared the machine; it was stopped by its own memory guard in its second iteration, before A's detailed route began, so A's placement and clock tree ran slower than in signoff-7.

Result: stepping A signs off again on a layout equal to signoff-6's and signoff-7's. Stepping B is not signed off: its route kept B's slew misses to one net, but the swap session after the route wrote the database after extracting it, and so took the router's patches off the wires (``routing``, ``drc`` and ``lvs`` fail), and the one net stays over 110 ps (``electrical``). One own check (``scan_shift``) failed through a stale stamp (below), and passed when run again.

Stage times
-----------

==========================================  ==================  ==========================================
Stage                                       Time                Notes
==========================================  ==================  ==========================================
synthesis, floorplan                        244 s, 144 s
placement, clock tree                       1,903 s, 1,420 s    beside the B trial
route                                       6,481 s             detailed route 1 h 5 min (11,920, 1,951, 1,292, 35, 4, 4, 0), peak 38.4 GB
ECO (A)                                     340 s               no endpoint under 0 ps, nothing routed
final, GDS                                  221 s, 18 s
**A to GDS**                                **2 h 59 min**      10,771 s, the stage times added up
B: slew and three hold sessions             9 min               05:18 to 05:27
B: route                                    55 min              first try; detailed route 47.2 min (3,756, 267, 167, 0, 0), peak 40.0 GB
B: swap session                             5 min               extraction, three corners, 4 drivers swapped
**B's ECO stage**                           **4,153 s**         69 min, against 7,959 s in signoff-7
B: final, GDS                               201 s, 12 s
**B to GDS**                                **73 min**
sign-off of both and own checks             56 min              06:31 to 07:27, ``-j 5`` each, side by side
==========================================  ==================  ==========================================

Stepping A
----------

A's ``final.def`` and ``final.v`` are byte for byte equal to signoff-7's (``cmp``), and ``final.spef`` differs only in its date line, as do the route stage's inputs (``place.odb``, ``cts.odb``, ``global_route.odb`` and ``route_hold.odb`` have equal ``md5sum``). The final stage's summary: setup +11.2 ps, TNS 0, hold +2.2 ps (fast) and +8.7 ps (slow), no slew or capacitance miss, worst clock pin 69.2 ps.

``signoff run signoff/wde.toml -j 5 --record`` (06:31 to 07:23; ``runs/reports/signoff-8_wde.txt``): SIGNOFF PASS, 28 checks passed, with ``slack`` at setup +11.2 ps and hold +2.2 ps as in signoff-6. The figures it wrote to ``runs/signoff.csv`` for A are those of signoff-6.

A's own checks (``make signoff``'s log): ``scan_shift_bad``, ``four_state`` and its bad copy, ``clock_slew`` and its bad copy, ``cell_mix`` (SLVT 0.81% of 105,184 cells, hold buffers 2.24% of cell area) and its bad copy, ``guard_bands`` (func fast: 2 hold endpoints within 5 ps, worst 2.2 ps; 2 signal nets over 110 ps, 0 over 160 ps) and its bad copy, ``lane_clocks`` and its bad copy passed. ``scan_shift`` failed, since make started A's route stage again under it (below); ``make scan-shift`` run alone afterwards in the same build, with every stamp up to date, passed (16 chains, 11,190 flops, chains of 168 to 735 flops, 799 cycles).

A's port slack and views (the recipes of ``make port-slack`` and ``make views`` run by their commands from 05:20 to 05:27, while B's first sessions ran): port slack in ``doc/integration.rst``, views in ``build/wde/views``.

Stepping B
----------

B's slew and hold sessions were those of signoff-7 on the same start: 429 nets over 95 ps, 64 resized and 32 added cells, 358 flavour swaps, 205 nets to route again; 116 hold buffers in the func mode and 4 in the shift mode at the fast corner.

B's route session no longer routed every net globally (commit e01d7e2): each net kept the guide that A's route or the incremental global route of a B session had given it. The detailed router still swept the whole die, but its first iteration ended with 3,756 violations against 6,848 in signoff-7, and it reached 0 in 47.2 minutes against 55.5. The net of the DRT-1231 pin (``net19163``) lost its wires from the first try, and the router did not stop.

The swap session (``eco_summary_swap.txt``):

::

  signal nets over 105 ps at any corner on the routed wires: 4 (over 110 ps: 4)
  before: setup wns 8.6 ps, hold wns 4.3 ps
    net25044   117.8 -> 105.4  wire25045 BUFx2 L -> SL
    net12545   114.4 -> 112.0  place12546 BUFx12 L -> SL
    net25048   113.7 -> 100.1  wire25049 BUFx2 L -> SL
    net12984   111.8 -> 108.9  place12985 BUFx10 L -> SL
  after: setup wns 12.0 ps, hold wns 4.3 ps; 1 net over 110 ps (net12545, 112.0 ps)

Against signoff-7's 8 nets over 105 ps and 4 left over 110 ps (worst 116.3 ps), the kept guides left 4 and 1. The four nets of signoff-7 (``net12214``, ``net12068``, ``net12574``, ``net12916``) are not among them: on signoff-7's B, ``net12068`` had been drawn on M2 to M4 in place of A's M6 and M7, and read 113.6 ps at its far load against 83.7 ps on A's wires.

``net12545`` is a 60 um net from ``place12546`` at x = 73 um to 13 loads from x = 93 to 133 um. On A's wires, with ``BUFx5`` LVT, its far loads read up to 104.0 ps at the slow corner. The slew session sized the driver to ``BUFx12``, which moves its pins, so the net was routed again. On its new wires the driver's own slew is 19 ps, and the far loads read 112 ps: the wire's resistance, not the driver, sets them, and no driver can bring them under 110 ps. A buffer near the far loads can.

B's final stage (``final_summary.txt``): setup +12.0 ps, TNS 0, hold +4.3 ps (fast) and +5.1 ps (slow), worst clock pin 69.2 ps, 4 slew misses, all on ``net12545``: ``_152100_/A2`` 111.95 ps, ``place12545/A`` 111.62, ``_152116_/B2`` 111.22, ``_152122_/B1`` 110.19.

``signoff run signoff/wde_b.toml -j 5 --record`` (06:31 to 07:27; ``runs/reports/signoff-8_wde_b.txt``): SIGNOFF FAIL, 25 checks passed, ``routing``, ``drc`` and ``lvs`` failed, and ``electrical`` open by its row in ``signoff/pending`` (the 4 pins of ``net12545``, at the slow corner). ``slack``, ``frozen`` (6 items, A's routed database as the start), ``equiv``, ``ir`` and the rest passed. ``--record`` wrote B's figures to ``runs/signoff.csv`` although B did not sign off (setup +11.96 ps, hold +4.34 ps, 93.5 mW).

B's own checks: ``eco_b_check`` passed (disturbed 574 of 105,206 instances, 0.55%; hold buffers 2.30% of cell area; 0 macros moved) and its bad copy was rejected; ``clock_slew_b`` passed.

The swap session's database
---------------------------

``routing`` failed on 38,885 violations on B's wires (31,356 minimum area on M2 to M6, 7,503 corner spacing on M2 to M7, and 26 end-of-line and spacing ones), with the note that no wire has a patch, and ``lvs`` failed on 12 database shapes missing from the GDS, short M2 stubs that end in a point without extension (``( 166440 * ) ( 166437 * 0 )`` on ``net19151``). The router had reported 0 violations. ``extract_parasitics`` takes the router's patches off the wires in the session's memory, and the swap session (``flow/eco_swap.tcl``, from commit 678b8b3 on) extracted the routed layout and then wrote the database, which B's final stage read. A's final stage writes its database and DEF before it extracts, and A passes both checks. signoff-7's B had the same swap session, but its full sign-off was not run, so this was not seen there. ``drc`` failed on the same 12 shapes and, in the 87 of 435 windows that the deck ran on, on M2 and M3 corner spacing (199 and 1,519), V1 enclosure by M2 (33,424), V1 corner spacing (14) and M4 spacing (2), which the patches serve too. Whether the 12 stubs have the same cause was not shown.

Commit cffcb68 extracts B's routed layout in a session of its own (``flow/extract.tcl``, run by ``flow/eco_route.sh``), and the swap session reads that extraction and writes the database with the patches kept. It was tried on a copy of this run's B database (``flow/extract.tcl``, then ``flow/eco_swap.tcl``: the same slews as the run's swap session read after its swaps, ``net12545`` at 112.0 ps and 3 nets over 105 ps, and no swap left to make), which has already lost its patches, so the fix is judged only by the next run.

A stale stamp in this run
-------------------------

``flow/signoff.sh`` runs each own check through make. The route stage's stamp held a hash of the inputs as they were at 03:20, before the checkout moved, and ``flow/eco.tcl``, one of them, had changed since. ``make scan-shift`` therefore started A's route stage again at 06:31. It was stopped at 06:48, in the global route's repair, before it wrote ``route.odb``; only the route stage's log and the intermediate databases of its first session were overwritten. The stamp was then written with the hash of the present inputs, and the hashes of every stage of both steppings were checked against their stamps; B's ECO stage, whose input list had gained ``eco/eco_b_hold_unroute.txt`` in e01d7e2, was stamped the same way before its check ran. A's final layout (database, DEF, netlist, parasitics) was not touched, as its file times show. A clean checkout is not affected; a checkout moved during a run is.

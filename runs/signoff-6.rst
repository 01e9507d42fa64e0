signoff-6: the clean run with the slew mends, stopped in B's route
==================================================================

``make signoff THREADS=5 SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 889d2d4, beside the locked limits, with an empty build folder, from 14:26:59, with no other job on the machine. It judged the slew mends of commit 64915b9, which had not been routed before. It stopped twice, in stages that had not run before on a full layout:

1. In A's final stage at 17:11:54. The final summary's count of fanout misses (``sta::max_fanout_violation_count``, added in 64915b9) ended OpenROAD with signal 11 in ``CheckFanouts``, after extraction. Commit 9019558 takes that count out of ``flow/finish.tcl`` and changes nothing else. The same checkout, moved to 9019558, ran ``make signoff`` again at 17:25:41. Every stage up to A's ECO was up to date, since ``flow/finish.tcl`` is an input of the final stages only, and the run went on from A's final stage. The 14 minutes of the stop are left out of the times below.
2. In B's route at 18:25:41. The detailed router stopped in its third iteration with DRT-1231, a pin without an access point, on the scan enable pin of ``g_lane[0].u_lane.limit[65]$_DFFE_PP_``, a flop that B's sessions did not touch. The make run ended there, and B has no final layout from this run.

Stepping A was then signed off alone from the same build (``signoff run signoff/wde.toml -j 12 --record``, 18:34 to 19:06), with its own checks beside it. B's routing session was run again with the fix of commit 4e1e362 (below).

Stage times
-----------

==========================================  ==================  ==========================================
Stage                                       Time                Notes
==========================================  ==================  ==========================================
synthesis                                   235 s               netlist equal to signoff-5's
floorplan                                   151 s
placement                                   1,943 s             database equal to signoff-5's
clock tree                                  1,073 s             every reported figure equal to signoff-5's
route: global route, three repairs, slew    29 min              8 threads
route: three hold sessions                  7 min               88 buffers
route: fill and detailed route              64 min              detailed route 56 min 54 s on 14 threads, peak 38.4 GB
ECO (A)                                     355 s               no endpoint under 0 ps, nothing routed
final, GDS                                  177 s, 14 s         after the restart
**A to GDS**                                **2 h 45 min**      the stage times added up
B: slew and two hold sessions               6 min               17:29 to 17:35
B: hold session with route                  50 min              stopped by DRT-1231, see below
==========================================  ==================  ==========================================

The route stage repeated route-3's three repair rounds to the figure (global route -51.0 ps, then -18.9, -7.1 and -1.9 ps, TNS -2.5 ps). The slew repair that 64915b9 added after them found 3 nets over 135 ps on global-route parasitics, resized 1 driver and put 4 buffers on 2 nets, and left no pin over 160 ps (``route_summary.txt``), as the trial of that commit had. The hold sessions added 24, 37 and 27 buffers. The detailed route went 20,577, 2,412, 1,476, 35, 4, 4 and 0 violations in 56 minutes 54 seconds, against 1 hour 14 minutes in signoff-5.

Stepping A
----------

The final stage's summary (``final_summary.txt``):

::

  setup wns 11.2 ps, tns 0.0 ps, violating endpoints 0
  hold wns 2.2 ps, tns 0.0 ps, violating endpoints 0
  slow corner: setup wns 11.2 ps, hold wns 8.7 ps
  fast corner: setup wns 220.4 ps, hold wns 2.2 ps
  worst clock slew 69.2 ps at clkbuf_leaf_2_g_lane\[5\].u_lane.gated_clk/A
  slew and capacitance misses 0, 0

The slew repair after the rounds removed signoff-5's misses: no signal pin over 160 ps, against 56 on three nets. Setup rose from +7.8 to +11.2 ps and hold from +1.3 to +2.2 ps. The worst clock pin reads 69.2 ps in the flow's report, against 55.0 ps in signoff-5, and the own clock slew check reads the same (61.2 ps typical, 58.8 ps fast), under the 80 ps limit. The cause of the rise has not been looked at.

``signoff run signoff/wde.toml -j 12 --record`` took 32 minutes alone on the machine (``runs/reports/signoff-6_wde.txt``):

::

  SIGNOFF PASS wde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among the checks: electrical (no pin over 160 ps; worst 147.2 ps at the slow corner), slack (36 items; setup +11.2 ps, hold +2.2 ps at the fast corner and +8.7 ps at the slow one, shift setup +5,081.6 ps), ir (1.42% on VDD and 1.43% on VSS at 93.5 mW, an estimate, since the macros have only stated powers), lvs, drc, routing, equiv, gatesim and mutants. ``--record`` wrote A's 15 figures to ``runs/signoff.csv``; B's row stays that of signoff-5.

Own checks of A, run one after another beside the sign-off, each followed by its run on a broken copy:

=====================  ======  ==========================================================================
Own check              Result  Figure
=====================  ======  ==========================================================================
scan shift             PASS    16 chains, 11,190 flip-flops, lengths 168 to 735, 799 cycles, 223 s
four-state             PASS    5 control outputs known in 2 reset orders, 63 s
clock slew (A)         PASS    17,118 pins in each of six sessions, worst 69.2 ps (slow), 0 over 80 ps
cell mix (A)           PASS    SLVT 0.81% of 105,184 cells, utilization 58.83%, hold buffers 2.24% of cell area
guard bands (A)        done    fast: 2 hold endpoints within 5 ps, worst 2.2 ps; slow: 2 signal nets over 110 ps, 0 over 160 ps
lane clocks            PASS    12 runs
=====================  ======  ==========================================================================

Each broken copy was rejected: two broken netlists in the scan shift, the four-state copy on ``r_valid``, the clock slew copy, the cell mix copy over 28% SLVT, the guard-band copy without parasitics, and the lane clock copy in 12 of 12 runs.

Stepping B
----------

B's slew session on A's final layout (``eco_summary_slew.txt``), with the thresholds of 64915b9 (touch a net over 95 ps, mend it to 85 ps):

::

  signal nets over 95.0 ps at the slow corner: 429, mended to 85.0 ps
  driver buffers 27
  signal nets over 95.0 ps after the resizer: 2     (_033093_ 102.0 ps, _033021_ 99.9 ps)
  setup wns 11.4 ps after the slew repair
  added cells 96, resized cells 431
  nets to reroute 1229

  func       hold endpoints below 5 ps: 111, mended to 5 ps      hold -5.5 ps before, +5.0 ps after
  shift_slow hold endpoints below 5 ps: 0
  shift_fast hold endpoints below 5 ps: 4, mended to 5 ps

The route then had 1,229 nets to draw, against 248 in signoff-5, and its first iteration left 7,362 violations (20 min 47 s), against 2,388. The second left 600 (19 min 49 s). Two minutes into the third, the router stopped with DRT-1231 on ``g_lane[0].u_lane.limit[65]$_DFFE_PP_/SE``. That flop and its nets were not touched by B; a neighbour's change or the new fill took its pin's last access point.

Commit 4e1e362 runs B's routing session through ``flow/eco_route.sh``. When the router stops with DRT-1231, the script lists the pin, the session runs again from the same input, and the pin's net loses its wires before the global route, so the router draws it afresh; at most three times. The first trial of the session with that pin listed stopped on the list itself (FLW-0051): the script had stripped the backslashes of Yosys's escaped names, which the database keeps; commit 2c612e5 keeps the names as the router prints them. The routing session was then run by hand on this run's B input (``eco_shift_slow.odb``) with the pin listed, 19:06 to 20:03: the net ``net19163`` lost its wires, the session added the same 4 hold buffers (115 in B's sessions), and the router went 7,457, 599, 325, 9 and 0 violations, with no DRT-1231. The retry inside ``flow/eco_route.sh``, which lists the pin itself, was seen only on a stand-in router that fails every time: it listed the pin once and stopped when the same pin failed again. B's final stage on this route (by hand, 20:03 to 20:06) read setup +7.4 ps, TNS 0, hold +3.4 ps at the fast corner, worst clock slew 69.4 ps, and 26 slew misses. ``signoff run signoff/wde_b.toml --only electrical`` (no sign-off, 249 s) failed it: 26 pins over 110 ps at the slow corner, 12 at the typical and 1 at the fast one, worst ``u_ingress.low_first[25]$_DFF_P_/SE`` at 131.4 ps, 17 of the 26 on the scan enable pins of ingress flops, and ``place12068/A`` at 127.4 ps. Their nets were not looked at in this session.

Not run in this run: B's final stage, GDS and sign-off, B's own checks, ``signoff run --release`` on either configuration, ``make port-slack``, and ``make views`` for B. ``make views`` for A ran as three sessions by hand (one corner each, 74 to 81 s, under 2 GB) beside B's first sessions.

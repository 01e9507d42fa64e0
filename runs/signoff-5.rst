signoff-5: one make signoff of both steppings from a clean checkout
===================================================================

``make signoff THREADS=5 SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 23eacfc, beside the locked limits, with an empty build folder. It rebuilt stepping A from synthesis to GDS, built stepping B on A's final layout, and then ran ``signoff run`` on both configurations side by side (``-j 5`` each) with the own checks beside them. The machine was shared only in the first 50 minutes, with a trial of B's sessions (reniced, stopped at 09:34 when the clock tree stage needed its memory) and, from 12:40, with a global-route trial (reniced).

Result: both steppings fail sign-off on ``electrical`` alone, on signal slew, and so release 1.0 is not made. Every other check of both configurations passed, and so did every own check.

Stage times
-----------

==========================================  ==================  ==========================================
Stage                                       Time                Notes
==========================================  ==================  ==========================================
synthesis                                   211 s
floorplan                                   149 s
placement                                   1,935 s             beside B's trial sessions until 09:34
clock tree                                  1,310 s
route: global route and three repairs       28 min              8 threads
route: three hold sessions                  9 min               86 buffers
route: fill and detailed route              81 min              detailed route 1 h 14 min on 14 threads
ECO (A)                                     448 s               no endpoint under 0 ps, nothing routed
final, GDS                                  207 s, 18 s
**A to GDS**                                **3 h 9 min**       08:46 to 11:55
B: slew and two hold sessions               7 min
B: hold session with route                  52 min              detailed route 44.5 min, peak 39.7 GB
B: final, GDS                               172 s, 15 s
**B to GDS**                                **62 min**          11:55 to 12:58
sign-off of both and the own checks         47 min              12:59 to 13:46, ``-j 5`` each
==========================================  ==================  ==========================================

Every stage from synthesis to A's ECO repeated the figures of the runs it follows: placement and the clock tree those of place-4 and cts-1, and the route stage route-3's line by line (global route -51.0 ps, repair rounds to -1.9 ps and TNS -2.5 ps, 86 hold buffers, detailed route violations 20,554, 2,406, 1,371, 35, 3, 3, 0). The route took 1 hour 14 minutes 2 seconds, against route-3's 1 hour 14 minutes on a shared machine.

Stepping A
----------

::

  setup wns 7.8 ps, tns 0.0 ps, violating endpoints 0
  hold wns 1.3 ps, tns 0.0 ps, violating endpoints 0
  slow corner: setup wns 7.8 ps, hold wns 9.2 ps
  fast corner: setup wns 220.2 ps, hold wns 1.3 ps
  worst clock slew 55.0 ps at g_lane_0_u_lane_u_ring_u_macro_clock_tap_1/A

The final stage's report of electrical limits (``final_electrical.txt``) lists 56 signal pins over A's 160 ps. The same 56 stood in route-3's final report, which was not read for them then. Sign-off reads 56 pins at the slow corner, 34 at the typical and 32 at the fast one, in both modes, on three nets. The own guard-band report, which is printed and not judged, listed the same three nets over 160 ps. The worst is ``net17309``: a ``BUFx6f_ASAP7_75t_L`` left by placement (``place17310``) drives 81 ``AO21x1`` inputs of the reducer (57.1 fF, 14.1 fF of it wire), at 130.9 ps on its output and 195.2 ps at its farthest load. The route stage's global-route report after the third repair round already listed it at 174.9 ps: the repair rounds re-route the whole block after their setup and hold repair, but the slew repair runs only ahead of the first round, so a net that a round leaves over the limit reaches the wires. signoff-4's route, with the old layer adjustments, left none.

Three mends were tried on this layout and on its global route:

- The driver as ``BUFx6f_ASAP7_75t_SL`` (the same footprint, no new wires) reads 182.4 ps. The wire sets the slew. Rejected.
- The slew repair in every round (``repair_design -slew_margin 38`` after each round's timing repair, and a further round while a slew miss remains), from this run's clock tree: 8 slew misses after the first global route, 1 and 3 after rounds 1 and 2, 0 after round 3, but setup at -19.3 ps and TNS -35.0 ps after round 3, against -1.9 ps and -2.5 ps without it. The margin of 38% touches about a hundred nets a round, and each fresh route moves the slack. Rejected.
- B's slew session run ahead of the wires on global-route parasitics, with A's limits: the resizer refuses to run after the session's own sizing (EST-0104, inconsistent parasitics state), with or without the router's incremental mode and a new estimate. Not landed.
- One slew repair after the rounds, on the last round's global-route parasitics, of the nets over 135 ps (``repair_design -slew_margin 15.6 -cap_margin 0``). On this run's ``route_global.odb`` a fresh global route read 45 pins over 160 ps on 7 nets over 135 ps, and setup -12.4 ps, TNS -19.2 ps. The repair resized 2 drivers and put 10 buffers on the 7 nets, and a fresh global route after it read no pin over 160 ps, one net over 135 ps, setup -6.9 ps, TNS -18.4 ps and hold +3.2 ps, which the hold sessions that follow mend. This is now the end of ``flow/route.tcl``. The route stage's script of commit 64915b9, run again from this run's clock tree on 8 threads, repeated the three rounds to -1.9 ps and TNS -2.5 ps, and its slew repair then found 3 nets over 135 ps, resized 1 driver and put 4 buffers on 2 nets, leaving setup at -1.9 ps and no pin over 160 ps in its electrical report. The stages after it have not been run on it.

Stepping B
----------

::

  signal nets over 105.0 ps at the slow corner: 83, mended to 95.0 ps
  signal nets over 105.0 ps after sizing: 4
  driver buffers 1
  signal nets over 105.0 ps after the resizer: 0
  setup wns 7.8 ps after the slew repair
  added cells 5, resized cells 88
  nets routed again over 95.0 ps: 0
  nets to reroute 248

  func       hold endpoints below 5 ps: 164, mended to 5 ps        hold -3.7 ps before, +5.0 ps after
  shift_slow hold endpoints below 5 ps: 0
  shift_fast hold endpoints below 5 ps: 4, mended to 5 ps
  eco_b_hold buffers 169 in every session, detailed route violations 0

  setup wns 7.8 ps, tns 0.0 ps, violating endpoints 0
  hold wns 3.9 ps, tns 0.0 ps, violating endpoints 0
  slow corner: setup wns 7.8 ps, hold wns 5.2 ps
  fast corner: setup wns 220.4 ps, hold wns 3.9 ps
  worst clock slew 55.1 ps at g_lane_0_u_lane_u_ring_u_macro_clock_tap_1/A

The route swept the die in 44.5 minutes (2,388, 181, 139, 3 and 0 violations) with a peak of 39.7 GB. ``make eco-b-check`` counted:

::

  added 174, resized 88, moved 0, removed 0
  disturbed 262, 0.25% of the start's instances (limit 4%)
  hold and delay buffers 306.2 um2 of 13147.5 um2 standard cell area, 2.33% (limit 10%)
  macros moved: 0 of 22

Sign-off reads B's 110 ps exceeded on one net and one port. ``net19612`` read 121.0 ps on A's wires, and the slew session sized its driver ``wire19613`` from ``BUFx6f`` to ``BUFx16f``, which gave 94.1 ps on those wires. The resized driver's nets lose their wires and are routed afresh, and the new route reads 114.9 ps at the slow corner and 117.4 ps at the fast one (an ``NOR2x2`` input and two ``BUFx5`` inputs over 110 ps). The output port ``a_ready``, at 95.1 ps on A's layout, reads 110.35 ps at the slow corner after the route. The session mends touched nets to 95 ps on the old wires, which a new route exceeded by up to 23 ps here (eco-b-1: 14 ps), and nothing checks slew after B's route. A session run again on the same start with all three corners loaded touched the same 83 nets with the same cells, so the corner is not the cause.

The session now touches every net over 95 ps and mends it to 85 ps, which leaves 25 ps for a new route. Run as a session alone on this run's start, it touched 369 nets (381 cells resized, 82 added, 23 of them driver buffers, 1,069 nets to route again), left one net over 95 ps, took ``a_ready`` to 79.0 ps and ``net19612``'s loads to 49.7 ps, and raised setup from 7.8 to 15.7 ps. It has not been routed.

Sign-off
--------

``signoff run`` on both configurations took 47 minutes side by side (12:59 to 13:46), and the whole run 4 hours 59 minutes 52 seconds (``runs/reports/signoff-5_wde.txt``, ``runs/reports/signoff-5_wde_b.txt``):

::

  FAIL  electrical   7 of 13 items passed, 575 s
        fail slew/func/SS: 56 pins over; worst _161609_/B 0.1952 ns (at most 0.16), _161695_/B 0.1951 ns (at most 0.16)
        fail slew/func/TT: 34 pins over; worst _161609_/B 0.1755 ns (at most 0.16), _161695_/B 0.1754 ns (at most 0.16)
        fail slew/func/FF: 32 pins over; worst _161609_/B 0.1749 ns (at most 0.16), _161695_/B 0.1748 ns (at most 0.16)
        (the same three in the shift mode)
  SIGNOFF FAIL wde (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

  FAIL  electrical   7 of 13 items passed, 750 s
        fail slew/func/SS: 3 pins over; worst _139563_/A 0.1149 ns (at most 0.11), a_ready 0.1103 ns (at most 0.11)
        fail slew/func/TT: 1 pins over; worst _139563_/A 0.1135 ns (at most 0.11)
        fail slew/func/FF: 3 pins over; worst _139563_/A 0.1174 ns (at most 0.11), place15140/A 0.1119 ns (at most 0.11)
        (the same three in the shift mode)
  SIGNOFF FAIL wde_b (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed in both: among them equiv (B's netlist equal to A's), frozen (B's ports, logic, clock tree, pins, pin order and outline), lvs, parasitics, routing, drc, slack (36 items each, setup +7.8 ps in both, hold +1.3 ps in A and +3.9 ps in B at its 10 ps uncertainty), clocks, ir (1.43% at 93.4 mW in both, an estimate since the macros have only stated powers), gatesim, rtl and mutants. ``record`` was not applicable, since ``--record`` wrote each configuration's 15 figures to ``runs/signoff.csv``: B's row is new, and A's replaces signoff-4's.

Own checks
----------

=====================  ======  ==========================================================================
Own check              Result  Figure
=====================  ======  ==========================================================================
scan shift             PASS    16 chains, 11,190 flip-flops, lengths 168 to 735, 799 cycles, 193 s
four-state             PASS    5 control outputs known in 2 reset orders, 54 s
clock slew (A)         PASS    17,118 pins in each of six sessions, worst 55.0 ps (slow), 0 over 80 ps
cell mix (A)           PASS    SLVT 0.81% of 105,178 cells, utilization 58.83%, hold buffers 2.24% of cell area
guard bands (A)        done    fast: 17 hold endpoints within 5 ps; slow: 41 signal nets over 110 ps and 3 over 160 ps
eco_b check            PASS    disturbed 262 of 105,200 (0.25%), hold buffers 2.33% of cell area, no macro moved
clock slew (B)         PASS    17,118 pins in each of six sessions, worst 55.1 ps (slow), 0 over 80 ps
lane clocks            PASS    12 runs
=====================  ======  ==========================================================================

Each own check's run on a broken copy was rejected.

Not run: ``signoff run --release`` on either configuration, since neither passes, ``make views`` on these layouts, and ``make port-slack``. The port budgets and views in ``doc/integration.rst`` remain those of signoff-4 and eco-b-1.

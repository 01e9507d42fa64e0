route-3: global-route layer adjustments, hold ahead of the wires, and the router on 14 threads
==============================================================================================

Run signoff-4 spent 2 hours 43 minutes in the route stage and 85 minutes in the ECO stage, 2 hours 9 minutes and 70 minutes of them in the detailed router. This run repeats the route stage from signoff-4's clock-tree database (``cts.odb``, the same as cts-1) with three changes, and is the trial that judges them. It ran while other jobs shared the machine (load average 16 to 26 on 15 cores), so its times are upper bounds.

Layer adjustments
-----------------

Detailed routing of route-2 started from 27,595 violations, 19,000 of them on M2 (9,264 end-of-line keep-outs, 5,078 rechecks and 2,516 shorts), while the global router had left M5 and M7 almost empty. Three global routes of ``cts.odb``, each alone on 4 threads with the same parasitics, judged the adjustments before any detailed route:

==========================================  =========  =========  =========  ==========  =========  =========
Adjustment                                  M2 demand  M3 demand  M4 demand  Wire (um)   Setup WNS  Setup TNS
==========================================  =========  =========  =========  ==========  =========  =========
0.25 on M2 to M7 (route-2)                  340,429    340,225    186,379    781,052     -62.3 ps   -3,138 ps
0.5, 0.4, 0.25, 0.15, 0.15, 0.15            259,982    305,881    238,386    780,455     -50.3 ps   -2,332 ps
0.6, 0.5, 0.3, 0.2, 0.15, 0.15 (chosen)     210,305    290,983    263,615    786,938     -51.0 ps   -2,246 ps
==========================================  =========  =========  =========  ==========  =========  =========

All three had no overflow. The chosen set takes 38% of the demand off M2 for 0.8% more wire, and the upper layers carry it (M5 13%, M6 21% usage). The repair rounds then ended better than route-2's:

::

  global route (initial) overflow 0
  global route   setup wns   -51.0 ps, tns    -2246.1 ps, hold wns    -3.0 ps, tns     -3.0 ps
  repair 1       setup wns   -18.9 ps, tns     -196.9 ps, hold wns     4.4 ps, tns      0.0 ps
  repair 2       setup wns    -7.1 ps, tns      -11.9 ps, hold wns     7.7 ps, tns      0.0 ps
  repair 3       setup wns    -1.9 ps, tns       -2.5 ps, hold wns     8.8 ps, tns      0.0 ps

Hold ahead of the wires
-----------------------

In eco-3 the ECO stage buffered 39 functional endpoints, 37 of them inputs of activation bank 0, and 18 shift-mode endpoints, which cost a second pass of the detailed router. A session with the fast corner alone on route-2's layouts showed why bank 0 came back: its ``wd_in[17]`` had 11.1 ps of hold on global-route parasitics and 0.1 ps extracted, because the estimate puts more delay on the launch path (247.0 ps against 224.7 ps) than on the macro's clock (184.8 ps against 173.3 ps). The route stage now runs the ECO's hold sessions on global-route parasitics before the fill and the detailed route: the functional mode's macro inputs under 15 ps, and the shift mode's endpoints under the repair's own 10 ps, at each corner, all mended to 15 ps.

::

  func       hold endpoints below 15 ps: 22, mended to 15 ps       (macro inputs only)
  shift_slow hold endpoints below 10 ps: 14, mended to 15 ps       37 buffers, worst before -86.3 ps
  shift_fast hold endpoints below 10 ps: 24, mended to 15 ps       27 buffers
  route_hold buffers 86 in the stage

A first setting mended every shift-mode endpoint under 15 ps and buffered 1,030 endpoints at the fast corner, because the repair rounds leave about a thousand scan inputs between 10 and 15 ps. Those move little at extraction, so the shift sessions now start from 10 ps. The first attempt of the functional session stopped with a floating point exception inside ``insert_buffer``'s own legalization (``dpl::Opendp::pointOffMacro``), on a database without fillers in a session that had not run the legalizer. Running ``detailed_placement`` once on the legal placement before the first buffer avoids it.

After routing, the ECO stage now buffers only the endpoints that extraction leaves under 0 ps, and a stage that finds none keeps the routed layout as it is. The flow's extraction is the one that sign-off reads (signoff-4 gave hold +4.009 ps in both), so no margin is needed for a layout that is not changed.

Detailed route
--------------

The first start of the detailed route (``flow/detail.tcl``) stopped at once, because the session sourced the platform's RC settings without a Liberty loaded (ORD-0013). The second, started with glibc's malloc arenas capped at two to see whether they made the router's memory, was still in pin access after 16 minutes against 7 and was stopped. The third was stopped by the memory guard in its first iteration at 03:51, with stepping B's sign-off beside it (1.2 GB left). The fourth ran as the only router, on 14 threads from 04:27, with other jobs sharing the machine:

=========  ==========  =======  ====================  =======
Iteration  route-3     Minutes  route-2 (8 threads)   Minutes
=========  ==========  =======  ====================  =======
0          20,554      21       27,595                39
1          2,406       29       4,040                 45
2          1,371       13       2,840                 29
3          35          7        143                   12
4 to 6     3, 3, 0     4        19, 4, 4, 0           4
=========  ==========  =======  ====================  =======

The route took 1 hour 14 minutes against 2 hours 9 minutes, with no violation left and a peak of 38.2 GB, and the whole stage after the repair rounds (global route, fill and detailed route in ``flow/detail.tcl``) 81 minutes. The design has 610,896 um of wire and 1,009,747 vias, against route-2's 617,140 um and 1,054,004.

ECO and final stages
--------------------

The ECO stage (extraction and the three post-route sessions, started by hand with the commands of the ``eco`` recipe) found no endpoint under 0 ps in either mode at either corner, so it added nothing and did not route:

::

  func       setup wns     7.8 ps, hold wns     1.3 ps, hold endpoints below 0 0
  shift_slow setup wns  5100.0 ps, hold wns     9.2 ps, hold endpoints below 0 0
  shift_fast setup wns  5467.4 ps, hold wns     1.3 ps, hold endpoints below 0 0
  eco_hold buffers 0 in the stage so far

It took 440 s against eco-3's 85 minutes. The final stage (204 s) then gave:

::

  setup wns 7.8 ps, tns 0.0 ps, violating endpoints 0
  hold wns 1.3 ps, tns 0.0 ps, violating endpoints 0
  slow corner: setup wns 7.8 ps, hold wns 9.2 ps
  fast corner: setup wns 220.2 ps, hold wns 1.3 ps
  worst clock slew 55.0 ps at g_lane_0_u_lane_u_ring_u_macro_clock_tap_1/A

Against eco-3 (+9.7 ps setup, +4.0 ps hold) the layout has 1.9 ps less setup slack and 2.7 ps less hold slack, and it leaves stepping B more hold endpoints to buffer. Sign-off was not run on it, and no GDS was written, so these are the flow's own figures. A clean checkout of the flow's current commit has not yet run these stages in one ``make signoff``.

Run signoff-5 repeated this route line by line from a clean checkout and found what this record missed: the final stage's report of electrical limits (``final_electrical.txt``) here already listed 56 signal pins over 160 ps on three nets, worst 195.2 ps on ``net17309``, which sign-off fails (``signoff-5.rst``).

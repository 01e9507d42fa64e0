route-2: the route stage with the second supply grid
====================================================

This is the route stage of the clean-checkout run that signoff-4 signs off (commit abc2b77, 8 threads, 2 hours 43 minutes). The stages before it repeated their earlier runs exactly, since the grid lies above the cell rows: placement gave the figures of place-4 (setup -3.0 ps, TNS -16.7 ps, 96,661 cells, 12,191 um2), and the clock tree those of cts-1 (1,750 clock buffers, 3,665 hold buffers, worst clock slew 60.4 ps). The route stage now allows three rounds of repair on global-route parasitics.

::

  global route (initial) overflow 0
  global route   setup wns   -62.3 ps, tns    -3138.3 ps, hold wns   -11.6 ps, tns    -11.6 ps
  global route (repair_1) overflow 0
  repair 1       setup wns   -20.8 ps, tns      -65.8 ps, hold wns     5.1 ps, tns      0.0 ps
  global route (repair_2) overflow 0
  repair 2       setup wns    -5.6 ps, tns      -47.2 ps, hold wns     7.4 ps, tns      0.0 ps
  global route (repair_3) overflow 0
  repair 3       setup wns    -6.6 ps, tns      -13.6 ps, hold wns    10.0 ps, tns      0.0 ps
  detailed route violations 0

The third round took the TNS from -47.2 ps to -13.6 ps but left the worst endpoint about where it was, because each reroute moves a few endpoints by a few ps. Detailed routing took 2 hours 9 minutes and peaked at 37.9 GB:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          19,007      39
1          3,518       45
2          2,590       29
3          143         12
4          19          2
5 and 6    4           1
7          0           1
=========  ==========  =======

Against route-1 (first grid), the first iteration left 19,007 markers instead of 27,488, and the routed design has 617,140 um of wire and 1,054,004 vias (615,345 um and 1,053,302 in route-1).

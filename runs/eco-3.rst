eco-3: hold buffers on route-2
==============================

The ECO stage of the clean-checkout run (``flow/eco.tcl``, commit abc2b77, 8 threads) on the routed layout of route-2, with the three sessions of eco-2: the functional mode at both corners with ``scan_en`` free, then the shift mode at the slow corner and at the fast corner, the last one routing every change. Extraction of the routed layout moved setup from -6.6 ps at global route to +10.6 ps.

::

  func       setup wns    10.6 ps, hold wns     0.1 ps, hold endpoints below 0 0
  hold endpoints below 5.0 ps: 39
  buffered   setup wns    10.6 ps, hold wns     5.0 ps, hold endpoints below 0 0
  shift_slow setup wns  5061.0 ps, hold wns   -89.1 ps, hold endpoints below 0 14
  buffered   setup wns  5063.6 ps, hold wns     5.4 ps, hold endpoints below 0 0
  shift_fast setup wns  5446.4 ps, hold wns   -10.5 ps, hold endpoints below 0 3
  buffered   setup wns  5446.4 ps, hold wns     5.0 ps, hold endpoints below 0 0
  eco buffers 81 in every session, detailed route violations 0

The functional session put one ``BUFx2`` in front of each of 39 endpoints, 37 of them inputs of activation bank 0 and two lane 7 operand registers. The slow shift session chained 37 cells in front of 14 endpoints, the two reset synchronizers' first stages and 12 scan inputs, 11 of them in lanes 0, 1 and 3, as in eco-2, and the fast session 5 more in front of 4.

The stage took 85 minutes, 70 of them in the detailed route, which swept the whole die four times (245, 88, 88, then 0 violations) and peaked at 38.5 GB. The final stage's extraction then gave, in the functional mode:

::

  setup wns 9.7 ps, tns 0.0 ps, violating endpoints 0
  hold wns 4.0 ps, tns 0.0 ps, violating endpoints 0
  slow corner: setup wns 9.7 ps, hold wns 10.1 ps
  fast corner: setup wns 222.5 ps, hold wns 4.0 ps
  worst clock slew 54.6 ps at clkbuf_leaf_9_g_lane\[5\].u_lane.gated_clk/A

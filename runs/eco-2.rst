eco-2: hold buffers with the shift mode timed at each corner
============================================================

Run signoff-2 found 8 shift-mode hold misses at chain heads in the lanes that the ECO stage of eco-1 had read with more than 5 ps to spare. The cause was the timer, not the corners: the shift constraints hold ``scan_en`` at 1, ``scan_en`` drives the test enable of every lane clock gate, and the timer passes no clock edge through an ICG whose test enable is held at 1. In the flow's shift session every register behind a lane clock gate was therefore unclocked, and its scan input untimed. With the constant moved to the flip-flops' ``SE`` pins (``flow/shift_mode.tcl``), a session on the layout of eco-1 with sign-off's parasitics read the worst of them as sign-off does:

=========  ============  ====================
Corner     This session  Sign-off (signoff-2)
=========  ============  ====================
slow (SS)  -74.8 ps      -59.6 ps
fast (FF)  -38.7 ps      -38.5 ps
=========  ============  ====================

At the slow corner the flow is 15 ps more pessimistic, because the scan ports' budget is set while the shift constraints are read, when the gated registers are still unclocked, so the mean arrival of the port registers comes out earlier. This only adds a buffer here and there on the scan inputs, which have 4 ns of setup budget.

The ECO stage (``flow/eco.tcl``, 8 threads) now runs the functional session as before (slow and fast corners together, ``scan_en`` free), then one shift session at the slow corner and one at the fast corner, each on the result of the one before, and routes in the last:

::

  func        hold endpoints below 5.0 ps: 43, buffered hold wns 5.1 ps
  shift_slow  setup wns  5075.4 ps, hold wns   -88.5 ps, hold endpoints below 0 14
    u_ring_reset.stages[0]$_DFF_P_/D                                -88.5      8.2       4
    g_lane[1].u_lane.u_mac.operand_activation[0]$_DFF_P_/SI         -74.7     22.2       4
    g_lane[1].u_lane.u_mac.product_q[13]$_DFF_P_/SI                 -73.8     20.5       4
    u_core_reset.stages[0]$_DFF_P_/D                                -72.0     24.8       4
    ...
  shift_fast  setup wns  5457.8 ps, hold wns    -7.5 ps, hold endpoints below 0 3
    u_act_store.activation[0]$_DFF_P_/SI                             -7.5     14.8       2
    u_ring_reset.stages[0]$_DFF_P_/D                                 -4.3      6.9       1
    u_core_reset.stages[0]$_DFF_P_/D                                 -0.3     10.9       1
    g_lane[3].u_lane.u_mac.u_add.raw_total[5]$_DFF_P_/SI              4.4     15.6       1
  eco buffers 85 in every session, detailed route violations 0

The functional session put one ``BUFx2`` in front of each of the same 43 endpoints as in eco-1. The slow shift session chained 37 cells in front of 14 endpoints (the two reset synchronizers' first stages and 12 scan inputs, 11 of them in lanes 0, 1 and 3), and the fast session 5 more. The detailed route took four iterations (251, 98, 97, then 0 violations), 66 minutes of the stage's 82, since every iteration sweeps the whole die. The final stage's extraction then gave, in the functional mode:

::

  setup wns 6.3 ps, tns 0.0 ps, violating endpoints 0
  hold wns 3.0 ps, tns 0.0 ps, violating endpoints 0
  slow corner: setup wns 6.3 ps, hold wns 5.2 ps
  fast corner: setup wns 224.2 ps, hold wns 3.0 ps
  worst clock slew 58.2 ps at clkbuf_leaf_9_g_lane\[5\].u_lane.gated_clk/A

Two earlier starts of this stage did not finish. The first, with the same scripts, was stopped by hand in its detailed route to make room for the second, which also rebuilt the supply grid before routing and was stopped by the router (``runs/grid-trials.rst``).

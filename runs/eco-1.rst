eco-1: hold buffers after extraction, in both modes
===================================================

The ECO stage (``flow/eco.tcl``, commit 4f1b292, 8 threads, 82 minutes) starts from the routed database of run route-1. It extracts the layout, then in one session with the functional constraints (``scan_en`` free) and one with the shift constraints it finds every hold endpoint within 5 ps of failure and puts ``BUFx2`` cells in front of its pin, one at a time, until the endpoint clears 5 ps. Only the new cells move in legalization, the split nets lose their wires, and the incremental global route and a detailed route draw them.

::

  func     setup wns     6.2 ps, hold wns    -0.6 ps, hold endpoints below 0 3
  hold endpoints below 5.0 ps: 43
  buffered setup wns     6.2 ps, hold wns     5.1 ps, hold endpoints below 0 0
  shift    setup wns  5074.8 ps, hold wns   -88.5 ps, hold endpoints below 0 3
  hold endpoints below 5.0 ps: 4
    u_ring_reset.stages[0]$_DFF_P_/D                                -88.5     13.6       6
    u_core_reset.stages[0]$_DFF_P_/D                                -71.5      5.9       5
    u_act_store.activation[0]$_DFF_P_/SI                            -40.8     10.4       4
    u_act_store.write_data[0]$_DFF_P_/SI                              4.5     13.6       1
  eco buffers 59 in both modes, detailed route violations 0

The functional session buffered 43 endpoints with one cell each: 38 inputs of activation bank 0 and 5 operand registers of lane 7. The shift session found the two reset pins and two scan inputs, and chained 4 to 6 cells in front of each. The figures after buffering rest on nets without parasitics for the new cells.

The detailed route of the changed nets took three iterations (193, 147 and 36 violations, then 0), but every iteration swept the whole die, so the stage took 82 minutes for 59 cells. The final stage's extraction then gave:

::

  setup wns 6.3 ps, tns 0.0 ps, violating endpoints 0
  hold wns 3.5 ps, tns 0.0 ps, violating endpoints 0
  slow corner: setup wns 6.3 ps, hold wns 5.2 ps
  fast corner: setup wns 224.2 ps, hold wns 3.5 ps
  worst clock slew 58.2 ps at clkbuf_leaf_9_g_lane\[5\].u_lane.gated_clk/A

These are the flow's own figures in the functional mode. The sign-off run on this layout (signoff-2) passed hold in the functional mode at every corner and at the two reset pins, but 8 shift-mode endpoints at the slow corner still miss, all chain heads behind the scan inputs (worst -59.6 ps from ``scan_in[2]``). The shift session had read those endpoints with more than 5 ps of slack, so the flow's shift-mode timing of the scan inputs disagrees with sign-off's by about 65 ps. The cause is not found yet. One difference is that the session loads the slow and fast corners together while sign-off times one corner at a time, and the shift constraints set the port budgets from the mean clock arrival at the port registers. The next step is a shift session for each corner.

cts-1: clock trees, macro clock taps and repair
===============================================

The clock-tree stage (``flow/cts.tcl``, commit 5377fa2, 8 threads, 19 minutes) builds the ``core_clk`` tree with the eight lane clock gates and the ``ring_clk`` tree from the placed database of run place-4. The 22 macro clock pins are disconnected before the tree is built and hung afterwards on the tree net whose arrival lies about 60 ps ahead of the registers that launch into each macro, through one to three ``BUFx8`` stages. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and wires over 50 um get repeaters.

::

  clock latency at the slow corner (ps)
    group                   sinks     min    mean     max
    core_clk                 4081   305.7   325.2   362.7
    g_lane[*] gated           868   about 330 to 455 over the eight lanes
    ring_clk                  171   183.2   187.2   247.3
  clock buffers 1750
  worst clock slew 60.4 ps (g_lane_0_u_lane_u_ring_u_macro_clock_tap_1/A), at register clock pins 37.2 ps
  tree           setup wns  -164.9 ps, tns    -6244.8 ps, hold wns  -126.1 ps, tns -16638.7 ps
  setup repair   setup wns    -0.2 ps, tns       -0.2 ps, hold wns  -110.9 ps, tns -14138.4 ps
  hold repair    setup wns   -11.0 ps, tns      -11.9 ps, hold wns     7.7 ps, tns      0.0 ps
  hold buffers 3665, 267.2 um2 (2.03% of cell area), hold endpoints before repair 1168

Timing here rests on placement parasitics, so these figures only steer the next stage. Hold is repaired to 10 ps past the constraint (the A guard band) with ``scan_en`` free, so the shift paths into the scan inputs are repaired too.

Where the hold buffers sit, counted as chains by the cell that they delay:

=================  =======  ================  =======
Unit of the load   Chains   Pin delayed       Chains
=================  =======  ================  =======
lanes 0 to 7       1,392    register SI       1,804
``u_ingress``      236      register D        278
``u_reduce``       227      macro input       30
``u_act_store``    220      other logic       454
``u_sequencer``    34
``u_ring``         3
other logic        454
=================  =======  ================  =======

Most are on scan inputs, where a chain passes between a gated lane tree and the free ``core_clk`` tree. Only 30 chains serve macro inputs, against the 6,000 or more hold buffers that the macros alone would need with their clock pins on the register tree's leaves (review item R13).

The taps of the lane ring macros arrive 35 to 115 ps later than their targets, because their nearest tree nets lie behind the lane clock gates. The hold repair covers them. The gated lane trees reach their registers about 45 ps after the free tree, which costs the paths from a lane into the free registers (worst ``g_lane[3].u_lane.ring_read`` to ``ring_free_words[7]``, -11.0 ps), and the clock gates themselves are clocked about 250 ps ahead of their registers, which shortens the enable paths by the same amount. The route stage repairs setup on global-route parasitics.

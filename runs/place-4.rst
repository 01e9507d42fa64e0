place-4: resized core with setup repair
=======================================

The core grew to 284 x 141.48 um for the 56% starting utilization, output ports got ``BUFx4``, and ``repair_timing -setup`` runs after detailed placement (THREADS = 6, 30 minutes).

::

  setup wns -3.0 ps
  setup tns -16.7 ps
  standard cells 96661, area 12191 um2
  LVT 37085 (38.4%)  RVT 59526 (61.6%)  SLVT 50 (0.1%)
  Design area 22697 um^2 56% utilization.

``make check-floorplan`` passes every target (utilization 56.5% of 40,178 um2, 16 chains of 734 to 735 flip-flops and one ``ring_clk`` chain of 168, pins on their sides, M1 to M7 for signals). Its printed figure shows that 64 to 73% of the cells of rings 3, 5 and 7 lie behind them, since the lanes are not fenced. ``signoff run --early`` on this database passes placement, constrained, exceptions and sdc in both modes.

Four nets still break the 160 ps slew limit, all scan-input nets in ``u_act_store`` and ``u_ring`` (worst 244.6 ps at ``u_act_store.write_data[0]$_DFF_P_/SI``) and one scan-input port buffer. They come from the chain stitching after repair and are left for the tree stage's repair. Hold, clock slew and routing are not measured yet.

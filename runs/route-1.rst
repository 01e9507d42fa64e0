route-1: global route, repair and detailed route
================================================

The route stage (``flow/route.tcl``, commit 5377fa2, 8 threads, 2 hours 24 minutes) starts from the database of run cts-1. Global routing uses M2 to M7 with a capacity reduction of 0.25 on every layer, and overflow stops the flow. Repair runs on global-route parasitics with the guard bands of the clock-tree stage, and every round is routed afresh.

::

  global route (initial) overflow 0
  global route   setup wns   -66.2 ps, tns    -3272.6 ps, hold wns   -11.9 ps, tns    -11.9 ps
  global route (repair_1) overflow 0
  repair 1       setup wns   -10.1 ps, tns      -20.2 ps, hold wns     7.5 ps, tns      0.0 ps
  global route (repair_2) overflow 0
  repair 2       setup wns    -1.1 ps, tns       -1.7 ps, hold wns     7.8 ps, tns      0.0 ps
  detailed route violations 0

The first round resized 129 cells and added 957 buffers for 628 slew misses (signal slew is repaired to about 99 ps), then setup repair moved the worst endpoint from -84.0 ps to +0.03 ps, and hold repair added 152 buffers. The second route moved slack by about 10 ps, which the second round repaired. The busiest layers are M6 and M7 at 32% of their reduced capacity.

Detailed routing took 1 hour 51 minutes and peaked at 35.8 GB:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          27,488      39
1          4,172       37
2          2,966       24
3          133         9
4          5           1
5          0           0
=========  ==========  =======

Most of the first iteration's markers were end-of-line keep-outs and shorts on M2, where the cell pins are. The routed design has 615,345 um of wire and 1,053,302 vias.

After extraction (``flow/finish.tcl``) the slow corner gave +6.2 ps of setup slack, and the fast corner -0.6 ps of hold at three endpoints, all macro inputs of activation bank 0 and one lane operand register. The whole sign-off run on this layout (signoff-1) also found the shift-mode hold misses at the scan and reset inputs, which the flow had not timed, and both went to the ECO stage (eco-1).

signoff-10: both steppings laid out on commit b56404b's RTL
============================================================

The RTL of commit b56404b (ports held low in the cycle the reset arrives, realignment register cleared by the core reset, ``runs/reset-1.rst``) was laid out from an empty build folder, stepping A to GDS and stepping B on A's result, and ``make signoff THREADS=3 SIGNOFF_ARGS=--record`` was run on it from commit c85b9fe. Both sign-offs passed. The run did not become a release: ``four_state_bad`` failed, and the RTL changed again before the layout was taken further (``runs/signoff-11.rst``).

Stage times
-----------

=========================  ===========  ==========================================================
Stage                      Time         Notes
=========================  ===========  ==========================================================
synthesis, floorplan       131 s, 95 s  91,954 cells
placement                  1,476 s      -4.1 ps, TNS -14.9 ps, 12,098 um2 placed
clock tree                 702 s        hold repair cost 0.7 ps of setup, 3,788 hold buffers
route                      3,944 s      global route -54.6 ps, -3.1 ps after repair; detailed route 20,106 violations to 0
ECO (A)                    2,122 s      one hold buffer on ``u_act_store.activation[0]`` (shift, fast: -4.8 to +6.2 ps), ECO route
final, GDS                 157 s, 14 s
**A to GDS**               **2 h 24 min**
B's ECO stage              2,466 s      slew session 388 nets over 95 ps, 380 swaps, 10 added, 8 resized, 38 rerouted; hold on 95 endpoints; route first try
B: final, GDS              140 s, 12 s
**B to GDS**               **44 min**
sign-off, own checks       51 min       ``THREADS=3``, lowest available memory 10,188 MB
=========================  ===========  ==========================================================

Results
-------

=======================================  ===============  ===============
Figure                                   A                B
=======================================  ===============  ===============
verdict                                  SIGNOFF PASS, 28  SIGNOFF PASS, 29
setup WNS (SS)                           +26.7 ps         +16.2 ps
hold WNS (FF, SS)                        +5.2, +11.2 ps   +3.5, +6.4 ps
worst clock pin slew                     56.3 ps          56.3 ps
placed cells, cell area                  103,513, 13,051 um2  103,624, 13,060 um2
utilization                              58.63%           58.65%
power (workload)                         93.48 mW         93.54 mW
IR drop                                  1.42%            1.42%
=======================================  ===============  ===============

Own checks: every check passed and every bad copy was rejected except ``four_state_bad``, and ``row_time`` failed as listed (1,092 cycles). ``four_state_bad`` builds its bad copy by tying the D input of the flip-flop that drives ``r_valid`` to its own output. Since b56404b a NOR gate of that flip-flop and the synchronized reset drives the port, so the script stopped with "r_valid is driven by NOR2x1_ASAP7_75t_R _163033_.Y, not by a flop" and built no copy. The script now walks back through the gating logic to the nearest flip-flop. On this run's final netlist the copy is then rejected, with ``r_valid`` unknown from 52.0 to 378.0 ns.

B's swap session prints a setup WNS of -3,397.7 ps before its swaps. The session reads both the functional and the shift constraints with ``scan_mode`` free, so the path from the ``ring_rst_n`` input through the scan-mode reset multiplexer and the new gate to ``ring_out_valid`` is timed against the core clock. The path does not exist in either mode, and the session only guards hold, so the figure changed nothing. Sign-off times each mode with ``scan_mode`` set.

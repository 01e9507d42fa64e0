signoff-12: release 1.0.1
=========================

Run signoff-12 went on from signoff-11's build (``signoff-11.rst``) with commit 5a0cf1c, whose only change to the flow is the setup session's target, +30 ps instead of +20 ps. Every stage up to A's ECO stage was up to date, so A's layout is signoff-11's routed layout, and the setup session, A's final stage, stepping B and the sign-off of both ran again. ``make signoff THREADS=3 SIGNOFF_ARGS=--record`` ran from the same commit.

Stage times
-----------

=========================  ============  ==========================================================
Stage                      Time          Notes
=========================  ============  ==========================================================
ECO setup (A)              179 s         34 endpoints under +30 ps, 207 cells swapped one flavour faster; setup -0.1 to +31.5 ps, hold 3.6 ps kept
final, GDS                 149 s, 11 s   setup +31.5 ps, hold +3.6 ps (slow), +5.5 ps (fast), worst clock pin 53.7 ps
B's ECO stage              1,844 s       slew session 414 nets over 95 ps (395 swaps, 14 added, 15 resized, 73 nets routed again); hold on 57 func endpoints and 1 shift endpoint; route first try; swap session 2 drivers, no net over 110 ps
B: final, GDS              123 s, 10 s   setup +36.9 ps, hold +4.9 ps (fast), +7.5 ps (slow), no slew or capacitance miss
sign-off, own checks       46 min 5 s    ``THREADS=3``, lowest available memory 11,531 MB; ``make views port-slack`` beside it
=========================  ============  ==========================================================

With the stages of signoff-11 that it keeps (2 h 22 min to the end of A's ECO stage), A to GDS took 2 h 27 min, the stage times added up, and B 33 minutes more.

``make guard-bands`` on A's final layout, before B started, read 419 nets over 95 ps at the slow corner (bar 1,000), no fast hold endpoint under 10 ps with under 20 ps of setup (least setup slack among the 54 under 10 ps: 638.5 ps) and a setup WNS of 31.5 ps at the slow corner alone (bar 10 ps): PASS, against 7.6 ps in signoff-11.

Sign-off
--------

``make signoff THREADS=3 SIGNOFF_ARGS=--record`` from commit 5a0cf1c ended "open, not signed off: row_time failed and each is listed in signoff/pending; every other step passed" (``reports/signoff-12_make.txt``, ``reports/signoff-12_wde.txt``, ``reports/signoff-12_wde_b.txt``).

=======================================  =======================  =======================
Figure                                   A                        B
=======================================  =======================  =======================
verdict                                  SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
setup WNS (func, SS)                     +31.5 ps                 +36.9 ps
hold WNS                                 +2.5 ps (shift, FF)      +2.5 ps (shift, FF)
worst signal slew                        142.0 ps (FF)            106.9 ps (SS), limit 110
cell area, utilization                   13,087 um2, 58.72%       13,095 um2, 58.74%
power (workload), IR drop                93.55 mW, 1.42%          93.61 mW, 1.42%
B's changes                                                       72 added, 410 resized, 7 moved, 243 nets rerouted
=======================================  =======================  =======================

Own checks: every check passed and every bad copy was rejected: scan shift (16 chains, 11,190 flip-flops), four-state, clock slew of both steppings, cell mix (SLVT 1.12%), guard bands (419 nets, 0 squeezed, 31.5 ps), B's bounds (482 of 103,535 disturbed, hold buffers 2.17%, no macro moved) and the lane clock check (12 runs). ``row_time`` failed as listed (1,092 cycles). Neither configuration was run with ``--release`` against the record that this run wrote.

``make port-slack`` (``doc/integration.rst``) read every budget met in both steppings: setup at least +32.1 ps (A) and +32.3 ps (B), both on the activation interface, and the result interface +45.7 and +40.3 ps; hold at least +5.1 and +5.5 ps (scan shift). ``make views`` wrote both steppings' views in 6 minutes.

signoff-11: both steppings on commit 3444437's RTL, with a setup session at +20 ps
=================================================================================

The RTL of commit 3444437 (the lane mend of design review F5, on top of the reset mends of b56404b) was laid out from an empty build folder for synthesis on, with the flow of commit 4653bd2 up to A's ECO stage. A's detailed route ended with the functional setup at -0.4 ps on extracted parasitics (-0.1 ps in a final stage run on the ECO's result), because the global route that the route stage repairs against read -25.8 ps before detailed routing, against -2.6 ps in signoff-10. Commit 5e77e7e added the stage ``eco_setup`` after A's ECO stage, and the run went on from it: A's final stage, stepping B, and ``make signoff THREADS=3 SIGNOFF_ARGS=--record`` from commit af99dfe. Both sign-offs passed, but the own check ``guard_bands`` failed on A's setup WNS, so the session's target was raised and the run went on from A's setup session as signoff-12 (``signoff-12.rst``).

Stage times
-----------

=========================  ============  ==========================================================
Stage                      Time          Notes
=========================  ============  ==========================================================
synthesis, floorplan       138 s, 85 s
placement                  1,293 s       -5.3 ps, TNS -15.2 ps
clock tree                 1,765 s       tree -151.6 ps; setup repair to -15.4 ps; 3,492 hold buffers, -16.4 ps after them
route                      3,537 s       global route -60.6 ps; repair rounds -12.3, -21.6, -4.7 ps; before detailed routing -25.8 ps; detailed route 19,713 violations to 0, peak 38.1 GB
ECO (A)                    1,687 s       func -0.4 ps, hold +3.7 ps; one hold buffer on ``u_act_store.activation[1]`` (shift, fast: -0.7 to +10.4 ps), ECO route
ECO setup (A)              130 s         extraction and swap session: 69 cells on the paths of 4 endpoints under +20 ps swapped one flavour faster, setup -0.1 to +23.1 ps, hold 3.6 ps kept
final, GDS                 124 s, 10 s
=========================  ============  ==========================================================

The detailed route moved the functional setup by +25.4 ps from the global route before it (-25.8 to -0.4 ps), as in signoff-10 (+29.2 ps, -2.6 to +26.6 ps). The repair rounds on fresh global routes read -4.7 ps and the hold sessions' new route -25.8 ps, so the slack that the route stage leaves varies by tens of ps with the global route, and no stage repaired setup on the routed wires. The new stage swaps, on the extracted layout, every cell on the worst path of each endpoint under +20 ps to the next faster threshold flavour (RVT to LVT, LVT to SLVT), the same cell and layout, while the hold slack through the cell stays at 3 ps with the scan enable free. Nothing is routed again. On the routed layout before A's ECO (with ``eco_input.spef``) it read +23.2 ps after 69 swaps, and the timer's kept worst slack read -1,150.4 ps after the swaps where no path had less than +23.2 ps, so the session searches the worst path itself.

B's ECO stage took 2,031 s: the slew session found 415 nets over 95 ps (396 flavour swaps, 14 cells added, 15 resized, 73 nets routed again), the hold sessions and route followed, and the swap session on the routed wires swapped 2 drivers (108.5 to 106.3 and 106.4 ps). B's final stage read setup +7.8 ps, hold +4.9 ps (fast) and +7.5 ps (slow), no slew or capacitance miss. B to GDS took 36 minutes.

Sign-off
--------

``make signoff THREADS=3 SIGNOFF_ARGS=--record`` (51 min 27 s, lowest available memory 10,721 MB):

=======================================  ====================  ====================
Figure                                   A                     B
=======================================  ====================  ====================
verdict                                  SIGNOFF PASS, 28      SIGNOFF PASS, 29
setup WNS (func, SS)                     +20.4 ps              +3.7 ps
hold WNS                                 +2.5 ps (shift, FF)   +2.5 ps (shift, FF)
cell area, utilization                   13,087 um2, 58.72%    13,095 um2, 58.74%
power (workload), IR drop                93.54 mW, 1.42%       93.60 mW, 1.42%
=======================================  ====================  ====================

Own checks: every check passed and every bad copy was rejected, ``four_state_bad`` included (``r_valid`` unknown after reset on the copy). ``row_time`` failed as listed (1,092 cycles). ``guard_bands`` failed: ``setup WNS 7.6 ps at slow (bar 10 ps)``, with 420 nets over 95 ps (bar 1,000) and no fast hold endpoint short of setup.

The 7.6 ps path runs from ``r_ready`` to ``u_reduce.queue[34]``. The input delay is taken against the clock pin of the port register nearest the mean clock arrival over the corners that a session loads (``at_mean_arrival`` of the sign-off's SDC helpers). The guard-band and port-slack sessions load the slow corner alone and take a register whose clock arrives at 327.0 ps, A's setup session loads the slow and fast corners and read the path at +23.2 ps, and sign-off loads three corners and takes ``g_lane[5].u_lane.buffer_word[74]`` (315.3 ps). Internal paths do not depend on the reference. ``make port-slack`` on this build read B's result interface at -7.6 ps, against +3.7 ps in B's sign-off.

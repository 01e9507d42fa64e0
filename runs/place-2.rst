place-2: after the tail-buffer rebuild
======================================

The same flow on the rebuilt ingress (THREADS = 4, 28 minutes). The lanes, the MAC and the ring macros now meet timing.

::

  setup wns -170.2 ps
  setup tns -16643.7 ps
  standard cells 96028, area 12116 um2
  LVT 37692 (39.3%)  RVT 58318 (60.7%)  SLVT 18 (0.0%)

Every failing endpoint lay in ``u_ingress`` (99, worst -170.2 ps) or ``u_sequencer`` (83, worst -143.2 ps), and every one started at the skid-buffer pop register:

::

  Startpoint: u_ingress.pop$_SDFF_PP0_
  Endpoint: u_ingress.w_ready$_SDFF_PP0_
  ...
     1    30  1112 ^ _158591_/Y (AND2x2_ASAP7_75t_R)
              1112   data arrival time
               942   data required time
              -170   slack (VIOLATED)

The pop of the current cycle selected the next head, whose type decode chose the next pop, which set ``w_ready``, the lane tags and, through the raw-beat availability, the per-lane row markers of the sequencer. About 30 gate levels in all. The fix forms the next state, next pop, raw availability and ready check for both values of the pop from registered state and selects with the pop last, and it decodes header readiness in each candidate head register. Pre-layout arrival fell from 886 to 623 ps in the ingress and from 829 to 616 ps in the sequencer.

One port also broke the slew limit: ``a_ready`` at 171.9 ps against 160 ps, driven by a ``BUFx2`` into the 10 fF port load.

place-3: after the pop restructuring
====================================

The same flow and floorplan (core 256 x 128 um) on the ingress and sequencer that decide the next pop for both values of the pop (THREADS = 6, 28 minutes).

::

  setup wns -79.2 ps
  setup tns -3879.0 ps
  standard cells 96768, area 12204 um2
  LVT 37154 (38.4%)  RVT 59604 (61.6%)  SLVT 10 (0.0%)

Failing endpoints: ``u_sequencer`` 82 (worst -77.9 ps), ``u_ingress`` 2 (-79.2 ps), lanes 16 (-35.4 ps). All of the worst start in a lane's chunk tracking and pass through its ready logic, which is combinational on registered state, into the advance decision on the far side of the core:

::

  Startpoint: g_lane[6].u_lane.chunk_end[2]$_SDFF_PP0_
  Endpoint: u_ingress.w_ready$_SDFF_PP0_
                               -79.2   slack (VIOLATED)

A trial ``repair_timing -setup`` on this database, followed by legalization, took the worst slack to -2.4 ps and TNS to -3.4 ps in 24 s. The flow now runs that repair after detailed placement. Registering ``lane_ready`` would remove the path from the RTL, but it moves the readiness rule one cycle further ahead, which the bit buffer's threshold must then absorb. That change is left for the RTL freeze.

The floorplan check found the utilization at 69%, against the 56% start that the requirements give, because the cells take 12,100 um2 where the plan assumed 8,000. The core was therefore resized to 284 x 141.48 um (run place-4).

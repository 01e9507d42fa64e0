lanes-1: lane decoders behind their rings
=========================================

The floorplan check, which now names the worst macro, reads on the database of run place-4:

::

  FIGURE macro_cells_behind: worst 73% (g_lane\[3\].u_lane.u_ring.u_macro), over half behind:
    g_lane\[3\].u_lane.u_ring.u_macro 73%, g_lane\[5\].u_lane.u_ring.u_macro 68%, g_lane\[7\].u_lane.u_ring.u_macro 64%

Rings 2p and 2p+1 stood in facing pairs, so the even rings had their pins east and the odd rings west. The cause was traced with odb queries in a scratch session, on the placed database of run signoff-4, which repeats place-4. A cell was given to a lane when it lies on a path from that lane's registers and macros back to them and on no path of another lane, and each lane's cells were split into the MAC and the decoder (everything else, about 3,900 cells and 483 um2 a lane).

Cause
-----

The cells behind rings 3, 5 and 7 are the loads of the ring's read data (78, 79 and 83 of 83 for the three rings), which belong to the lane's decoder. The whole decoder lies east of its ring, and the offset grows from lane to lane:

====  =====  ============  ==================  ============================
Lane  Ring   Pin edge x    Decoder x (median)  Ring cells behind (check)
====  =====  ============  ==================  ============================
0     MY     105.5         113.0               2.7%
1     R0     119.5         140.9               30.4%
2     MY     136.2         167.7               5.7%
3     R0     150.2         195.8               72.9%
4     MY     167.0         224.6               4.4%
5     R0     181.0         238.9               67.6%
6     MY     197.7         252.7               10.0%
7     R0     211.7         266.2               63.6%
====  =====  ============  ==================  ============================

Nothing pulls the decoders east. In the global placement of place-4, taking every net of up to 16 pins and counting the pins of other logic east of the decoder minus those west of it, lanes 5 to 7 read -37 to -52 for their own ring (of 45 to 52 pins), -99 to -104 for the ingress (of about 104), and -137 to -154 for the buffered broadcast nets of the canonical limits and table writes (of about 192). On such nets the reducer, the activation store and the neighbouring rings and tables share at most 4 pins with any decoder, the sequencer at most 10 and the lane's own MAC 12. The decoders are pushed east by density. At the placement density a decoder takes about 21 um of the north band's width, against a lane pitch of 15.36 um, so the eight decoders spread 22 um apart on average (medians from 113 to 266 um), kept in ring order by their ring pins, and the last four end in the east column. The odd rings face west, so the shift puts their decoders behind them. The channels of pairs 0 and 1 hold the ingress and its ring-word distributor (174 of 182 um2 and 123 of 149 um2 of cells), which pushes lanes 0 to 3 under their rings.

Variants
--------

Each variant was placed from the synthesis of run signoff-4 in a build folder of its own, with the flow of commit 72f0ca4 and the change given (6 threads, one at a time, on a machine shared with other jobs). A placement took 29 to 38 minutes, and guides-2 took 79 with its virtual timing iterations. HPWL is summed over the signal nets from cell centres in an odb session. The last two columns give the largest share behind a ring and behind any macro.

========  ==================================================================  =========  ==========  =======  =======  ========  =========
Variant   Change                                                              WNS (ps)   TNS (ps)    HPWL     Cells    Rings     Macros
========  ==================================================================  =========  ==========  =======  =======  ========  =========
place-4   facing pairs at 15.36 um a lane, no guides                          -3.0       -16.7       540,431  96,661   72.9%     72.9%
guides-1  each decoder held to its strip (full height) in global placement    failed     failed      --       --       --        --
guides-2  guides from y = 20 um up to the ring, timing iterations virtual     -168.7     -1,022.4    681,972  99,585   29.9%     68.9%
wide      facing pairs with 18 um strips and 19.28 um channels                +1.3       0.0         547,531  96,594   78.5%     78.5%
shift     facing pairs moved east to x = 123 um, for the ingress              +1.4       0.0         536,719  96,405   73.2%     74.3%
east      every ring ``MY`` with a 14 um channel of its own, 22.36 um a lane  -3.3       -4.3        548,928  96,839   16.9%     48.7%
========  ==================================================================  =========  ==========  =======  =======  ========  =========

The guides were regions and groups (``odb::dbRegion_create``, ``odb::dbGroup_create``) built in ``flow/place.tcl`` before global placement and removed after it. In guides-1 the placer spread each region's cells over the ring inside it, and legalization stopped:

::

  [INFO DPL-0034] Detailed placement failed on the following 109 instances:
  [ERROR DPL-0036] Detailed placement failed.

In guides-2 the guides ended at the ring's bottom edge, and the timing-driven iterations only weighted nets (``-keep_resize_below_overflow 0``), since the resizer's buffers join no group. The placer keeps every other cell out of a region, so the MACs and the sequencer left the lane strips. The MACs were scattered over the core (lane 5's to x = 275 um, y = 98 um), and the repair after global placement found 2,809 slew violations where place-4 had 67. The worst paths ran inside lane 4's MAC adder (-168.7 ps) and from every lane to the sequencer, which had moved west to the band above the activation banks (-46 to -80 ps).

Wider strips (wide) and a ring band moved east to give the ingress room (shift) left the spread of the decoders as it was, 22.1 um and 19.2 um a lane, and the odd rings behind. In east every ring faces the way the decoders shift. Each decoder now lies 8.5 to 17.6 um east of its ring's pin edge, in its own channel and under the next ring, and the channels of rings 0 to 2 hold the distributor. The check on the east placement:

::

  PASS macro_channels: a 14.0 um channel on every pin edge
  FIGURE macro_cells_behind: worst 49% (g_lane\[7\].u_lane.u_table.u_macro), over half behind: none

The worst is table 7, whose write data comes from the ingress on its west side. A second placement of east in a fresh build folder gave a byte-identical database.

Clock tree and global route
---------------------------

East was taken through the clock-tree stage (``make cts``, 8 threads) and then through the route stage's global route and repair rounds twice, without fill or detailed routing: once with the route stage of commit 72f0ca4 (a flat 0.25 layer adjustment), in a scratch copy that stops ahead of the fill, and once with the route stage of run route-3 (``flow/route.tcl`` and ``flow/global_route.tcl``, adjustments of 0.6 on M2 to 0.15 on M7), which stops there itself. The scratch copy, run on the clock-tree database of signoff-4, repeated route-2's lines exactly, so route-2 and route-3 stand for the landed floorplan.

==========================================  ============================  ============================
Stage                                       landed (cts-1)                east
==========================================  ============================  ============================
tree, after hold repair: setup WNS / TNS    -11.0 ps / -11.9 ps           -5.2 ps / -20.3 ps
tree: hold buffers                          3,665 (267.2 um2)             4,221 (307.7 um2)
tree: worst clock slew                      60.4 ps                       64.7 ps
tree: latest lane register (lanes 6, 7)     368.6 ps, 455.3 ps            462.7 ps, 538.8 ps
==========================================  ============================  ============================

==========================================  ============================  ============================
Global route, stage of 72f0ca4              landed (route-2)              east
==========================================  ============================  ============================
overflow, every round                       0                             0
usage of M2 / M3, first route               41.70% / 31.22%               41.29% / 33.11%
wire length, first route                    781,052 um                    796,613 um
setup WNS / TNS before repair               -62.3 ps / -3,138.3 ps        -68.7 ps / -4,561.4 ps
setup WNS / TNS, repair 1                   -20.8 ps / -65.8 ps           -27.7 ps / -74.1 ps
setup WNS / TNS, repair 2                   -5.6 ps / -47.2 ps            +0.4 ps / 0.0 ps
setup WNS / TNS, repair 3                   -6.6 ps / -13.6 ps            not run, met
hold WNS, last round                        +10.0 ps                      +9.1 ps
==========================================  ============================  ============================

==========================================  ============================  ============================
Global route, stage of route-3              landed (route-3)              east
==========================================  ============================  ============================
overflow, every round                       0                             0
wire length, first route                    786,938 um                    802,857 um
setup WNS / TNS before repair               -51.0 ps / -2,246.1 ps        -49.8 ps / -3,557.0 ps
setup WNS / TNS, repair 1                   -18.9 ps / -196.9 ps          -10.7 ps / -98.0 ps
setup WNS / TNS, repair 2                   -7.1 ps / -11.9 ps            -7.6 ps / -11.5 ps
setup WNS / TNS, repair 3                   -1.9 ps / -2.5 ps             -33.8 ps / -222.0 ps
hold WNS, last round                        +8.8 ps                       +6.2 ps
==========================================  ============================  ============================

::

  global route (initial) overflow 0
  global route   setup wns   -49.8 ps, tns    -3557.0 ps, hold wns    -3.1 ps, tns     -5.9 ps
  repair 1       setup wns   -10.7 ps, tns      -98.0 ps, hold wns     6.6 ps, tns      0.0 ps
  repair 2       setup wns    -7.6 ps, tns      -11.5 ps, hold wns     6.8 ps, tns      0.0 ps
  repair 3       setup wns   -33.8 ps, tns     -222.0 ps, hold wns     6.2 ps, tns      0.0 ps

The third round of the current stage left seven endpoints under -20 ps, all from the ingress's ``lane_waiting`` to lane 6's ``ring_free_words``, where the launch clock now arrives 27 ps after the capture clock. East spreads each lane's registers over its channel and the strip of the next ring, and the lane clock trees grew with it (lane 7's latest register 84 ps later than in cts-1).

Decision
--------

The landed floorplan is kept, and no flow change follows. East is the only variant that puts the decoders in front of their rings. It pays for a figure that the check prints but does not judge with 556 more hold buffers, 2% more wire, longer lane clock trees and, with the current route stage, a setup miss of -33.8 ps at global route where the landed floorplan reached -1.9 ps. One trial each is not enough to call the route stage's last round, since a fresh route moves the slack by tens of ps, but nothing in the figures shows a gain to pay for the risk. Landing east would also rebuild stepping A's signed-off layout and stepping B's ECO on it. Behind the odd rings lie their read data loads, and the ring read paths keep over 500 ps of setup slack at placement in every lane (511.4 ps the least, in lane 3), while the landed layout routes without overflow and signs off. Fences, the other way to hold the decoders in place, cost 165 ps at placement.

The check now names the worst macro in its figure. Not run: detailed routing, extraction, the ECO stage and sign-off on any variant, the static IR drop of east (its rings and tables moved up to 42 um east), and more than one trial of each route stage. The placement figures rest on placement parasitics and the macros' typical-only views, so they are estimates that only steer the later stages.

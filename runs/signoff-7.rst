signoff-7: the clean run with B's flavour swaps
===============================================

``make signoff THREADS=5 SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 5591035, beside the locked limits, with an empty build folder, from 20:31:00. At 22:00, while A's route stage ran, the checkout was moved to commit 678b8b3, which changes B's slew session, adds B's swap session after its route (``flow/eco_swap.tcl``) and empties ``signoff/pending``; none of the files it changes is an input of A's stages, and make had read its recipes at the start. From 21:02 to 21:56 a trial of B's sessions on signoff-6's A shared the machine (slew and hold sessions, then the route on 8 threads, stopped in its first iteration before A's detailed route needed the memory), so A's clock tree and the first half of its route stage ran slower than in signoff-6.

Stage times
-----------

==========================================  ==================  ==========================================
Stage                                       Time                Notes
==========================================  ==================  ==========================================
synthesis                                   224 s
floorplan                                   126 s
placement                                   1,695 s
clock tree                                  1,238 s             beside the B trial
route                                       7,056 s             detailed route 1 h 12 min (20,577, 2,412, 1,476, 35, 4, 4, 0), peak 38.1 GB
ECO (A)                                     403 s               no endpoint under 0 ps, nothing routed
final, GDS                                  237 s, 23 s
**A to GDS**                                **3 h 3 min**       the stage times added up
B: slew and three hold sessions             8 min               23:42 to 23:50
B: route, first try                         about 45 min        6,770 and 510 violations, then DRT-1231
B: route, second try                        about 62 min        6,848, 525, 245, 3, 0 violations; detailed route 55.5 min, peak 40.4 GB
B: swap session                             about 5 min         extraction, three corners, 4 drivers swapped
**B's ECO stage**                           **7,959 s**         2 h 13 min, of it about 45 min for the stopped try
==========================================  ==================  ==========================================

Stepping A
----------

A's final database is the same as signoff-6's: ``final.def`` and ``final.v`` are byte for byte equal, and ``final.spef`` differs only in its date line (compared with ``md5sum``, ``cmp`` and ``diff``). The final stage's summary repeats signoff-6's: setup +11.2 ps, TNS 0, hold +2.2 ps (fast) and +8.7 ps (slow), no slew or capacitance miss, worst clock pin 69.2 ps. A's sign-off of signoff-6 (SIGNOFF PASS, 28 checks, ``runs/reports/signoff-6_wde.txt``) therefore judged this same layout; A's sign-off was not run again in this run (see below).

Stepping B
----------

B's slew session on A's final layout (``eco_summary_slew.txt``), with the flavour swaps of 678b8b3:

::

  signal nets over 95.0 ps at the slow corner: 429, mended to 85.0 ps
  signal nets over 95.0 ps after sizing: 20
  driver buffers 5
  signal nets over 95.0 ps after the resizer: 0
  setup wns 11.4 ps after the slew repair
  added cells 32, resized cells 64, flavour swaps 358
  nets routed again over 85.0 ps: 1 net13908
  nets to reroute 205

  func       hold endpoints below 5 ps: 116, mended to 5 ps     hold -5.4 ps before, +5.0 ps after
  shift_slow hold endpoints below 5 ps: 0
  shift_fast hold endpoints below 5 ps: 4, mended to 5 ps

signoff-6's session, on the same start, touched the same 429 nets with 431 resized and 96 added cells and gave its route 1,229 nets. The route's first two iterations still took 22.1 and 23.6 minutes (6,770 and 510 violations), against 20.8 and 19.8 in signoff-6: the router sweeps the whole die in each, whatever the number of nets.

In its third iteration the router stopped with DRT-1231 on ``g_lane[0].u_lane.limit[65]$_DFFE_PP_/SE``, the same pin as in signoff-6, on the same A layout. ``flow/eco_route.sh`` listed the pin and ran the session again, with that pin's net unrouted, as it was written to do; this was its first use inside a ``make`` run.

The second try added the same hold buffers, routed the listed net afresh and ended with 0 violations (6,848, 525, 245, 3 and 0) in 55.5 minutes, with a peak of 40.4 GB. The swap session of 678b8b3 then extracted the routed layout and read the slew at the three corners with scan enable and scan mode free (``eco_summary_swap.txt``):

::

  signal nets over 105 ps at any corner on the routed wires: 8 (over 110 ps: 5)
  before: setup wns 12.9 ps, hold wns 4.1 ps
    net12068   118.1 -> 113.6  place12069 BUFx6f_L -> SL
    net12214   116.3           place12215 BUFx5_SL (no faster flavour)
    net12574   110.7           place12575 BUFx5_SL
    net25044   110.3 ->  97.5  wire25045 BUFx2_L -> SL
    net12916   110.0           place12917 BUFx5_SL
    net25048   109.4 ->  95.7  wire25049 BUFx2_L -> SL
    net18157   106.7 ->  99.8  place18158 BUFx10_L -> SL
    net17371   106.6           place17372 BUFx2_SL
  after: setup wns 12.9 ps, hold wns 4.1 ps; 4 nets over 110 ps

Against signoff-6's B (26 pins over 110 ps at the slow corner, worst 131.4 ps), the flavour swaps of the slew session and the swap session leave four nets over B's 110 ps, worst ``net12214`` at 116.3 ps. Four of the eight nets (``net12214``, ``net12574``, ``net12916``, ``net17371``) had had their drivers swapped to SLVT by the slew session, which read them at 88.9, 86.6, 92.8 and 91.8 ps on A's wires at the slow corner alone, so their drivers have no faster flavour left. The swap session reads the worst of the three corners on the routed wires; sign-off reads all four misses at the slow corner (below), the corner at which the slew session read them, so their rise of 15 to 27 ps comes from the route, on their own wires or ahead of their drivers; which of the two was not looked at in this run. Mending them needs a larger driver or a buffer, which moves pins, and so another route after B's route: about 50 minutes, since every detailed route here sweeps the whole die.

B's final stage (``final_summary.txt``; excerpts in ``runs/reports/signoff-7_wde_b.txt``; the functional mode, slow and fast corners in one session):

::

  setup wns 12.9 ps, tns 0.0 ps, violating endpoints 0
  hold wns 4.1 ps, tns 0.0 ps, violating endpoints 0
  slow corner: setup wns 12.9 ps, hold wns 5.0 ps
  fast corner: setup wns 219.8 ps, hold wns 4.1 ps
  worst clock slew 69.4 ps at clkbuf_leaf_2_g_lane\[5\].u_lane.gated_clk/A
  slew and capacitance misses 4, 0

  place12214/A   116.33 ps    place12068/A   113.64 ps
  place12574/A   110.71 ps    place12916/A   110.04 ps

Setup and hold are better than on signoff-6's retried B route (+7.4 and +3.4 ps). B's slew limit is missed on four pins, and that row is in ``signoff/pending`` with these figures.

Sign-off
--------

B reached GDS at 01:51, 5 hours 20 minutes into the run, which left no time in the session for the two sign-off runs (47 minutes side by side). The make run was stopped as it started them. In their place ran, from the same checkout:

- ``signoff run signoff/wde_b.toml -j 12 --only electrical,slack --out build/signoff/wde_b_partial`` (no sign-off, 8 min 41 s; ``runs/reports/signoff-7_wde_b_partial.txt``): ``slack`` passed all 36 items (setup +12.88 ps, hold +4.1 ps), and ``electrical`` failed on slew at the slow corner alone, 4 pins in each mode, worst ``place12214/A`` at 116.3 ps and ``place12068/A`` at 113.6 ps; the typical and fast corners passed
- B's own checks by their commands, not through make: ``flow/eco_b_check.tcl`` passed (disturbed 576 of 105,206 instances, 0.55%: 152 added, 424 resized, 0 moved; hold and delay buffers 2.30% of the standard cell area; 0 of 22 macros moved), and ``flow/clock_slew.sh`` on B passed (17,118 pins in each of six sessions, worst 69.4 ps at the slow corner, 0 over 80 ps). Their runs on broken copies (``eco-b-check-bad``) were not run, since make would have started B's ECO again (below)

A's sign-off was not run again, since A's layout is that of signoff-6. ``--record`` was not run for either stepping, so ``runs/signoff.csv`` keeps signoff-6's A and signoff-5's B. Not run: the full sign-off of B, ``signoff run --release``, ``make views`` and ``make port-slack`` on these layouts, and A's own checks. Run signoff-8 later found that this run's swap session, too, wrote B's database after extracting it, which takes the router's patches off the wires, so this B's database had lost its patches as well (``signoff-8.rst``); its ``routing``, ``drc`` and ``lvs`` checks were not run.

A trap in this run
------------------

Commit 678b8b3 added ``flow/eco_swap.tcl`` to the inputs of B's ECO stage in ``flow/backend.mk``. The running make had read the old list, so it stamped the stage with a hash of the old inputs. A second make in the same build (``make eco-b-check``) then found the stamp stale and started B's ECO stage again; it was stopped within a minute, in its first session, before it wrote anything but its stamp's removal, and B's final layout was left as it was (database times checked). The next ``make`` in this build would therefore run B's ECO again; a clean checkout is not affected.

Design review
=============

The plan was reviewed against the requirements by reading, in two rounds, before the RTL was written. Each finding below shows the case that broke the plan, the change made, and the test or run that covers it. No finding eases a requirement. Bench runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. After reset the table, the vector and block 0's words arrive with no lane advancing, and advance gated the macros and lane clocks that it waited for, so it never rose.
     - serious
     - Every macro enable comes from its own request. The lane gate also opens on refill, table write and later valid bits, and every stage has a valid bit.
     - ``+case=workload`` (reset, first block, idle drain)
   * - R2. Chunk lengths 12, 12 and six of 10 put lanes 0 and 1 twice in the last beat, two writes to one single-port ring in a cycle.
     - serious
     - One ring write a cycle, refill first, and every word passes the tail buffer.
     - ``+case=skew``
   * - R3. Records alternating 133 and 107 beats average 15 bits a weight but take 1,044 cycles a row.
     - serious
     - Not fixed. A record takes max(128, B + 64) cycles, so the row time is met only by rows whose records each have at most 64 header and exponent beats, and a row of 145- and 95-beat records at exactly 15.0 bits a weight takes 1,092 cycles. The miss is listed in ``signoff/pending`` (``row_time``).
     - ``make row-time`` (fails), ``+case=mixed``, ``+case=workload``
   * - R4. A table record right after a tensor's last row rewrote the tables while the high half of the last block still decoded.
     - serious
     - The table waits for the last code's table read, a table inside a row is a record error, and the gap at a tensor change is stated.
     - ``+case=tensors``, ``+case=malformed``
   * - R5. With six lanes an advance spans the low half and the staging macro, and a block boundary.
     - serious
     - Raw bytes in column order, a realignment register cleared by the core reset, and per-block lane cycles of 128, 147 and 171.
     - synthesis at 6, 7 and 8 lanes (``runs/lanes.txt``), ``make bench-lanes`` at 6 and 7 lanes (the first row after power-up from random starts, and rows after a reset that cuts a block's raw section)
   * - R6. A tensor with one exponent value has one 1-bit code (Kraft sum 1/2) and was rejected.
     - serious
     - An incomplete code is legal, a Kraft sum over 1 is rejected, and an unmatched window is a decode error.
     - ``+case=tensors``, ``+case=malformed``
   * - R7. A load starting one cycle after a row's last advance mixed 9 new words with 1,015 old ones.
     - serious
     - A load is taken only into an empty store and completes before a row starts.
     - ``+case=act`` (a load offered during a row and one between rows, each checked to start after the ``last_use`` row)
   * - R8. A prefix sum over the lanes with words left gave slots 4 to 6 in a four-slot beat.
     - minor
     - A word's slot is its running word offset modulo 4.
     - ``+case=skew``
   * - R9. Four banks and eight rings with their channels need more than the 256 um width in one band.
     - serious
     - A floorplan drawn to scale with a width budget per band.
     - floorplan check, first placement
   * - R10. With A repaired to exactly 5 ps of hold and 160 ps of slew, B needs about 2,400 changed instances, its whole budget.
     - serious
     - A's flow repairs with guard bands (hold 10 ps, slew about 100 ps), and A is measured before B's script is written.
     - stepping B's disturbance report
   * - R11. A legal 120-beat record with one lane at 40 words and the rest near 26 takes about 72 exponent cycles.
     - serious
     - A 16-entry tail buffer that drains in every cycle.
     - ``+case=skew``
   * - R12. One feed point a bump on a 50 um grid gives about 2.2% drop.
     - minor
     - Feed points along the M9 straps under each 16 um pad, and straps sized for 1.5%.
     - ``ir`` at the slow corner
   * - R13. 1,268 macro inputs with 50 ps of hold need over 6,000 hold buffers.
     - serious
     - Macro clock pins hung on the tree about 60 ps early, and delay cells for the rest.
     - clock-tree run, fast-corner hold
   * - S1. A core reset while the stream has stopped mid-row finds the lanes idle with their clock gates closed, so the synchronous reset never reaches the bit buffers and the next row decodes up to 96 stale bits.
     - serious
     - The synchronized core reset opens every lane clock gate, and the minimum core reset is 16 cycles.
     - ``+case=core_reset`` (reset with the source stopped in a raw section and the lanes stalled)
   * - S2. With a load that waits while a row is in progress, the vector used by the next row depends on whether a row starts at its header or at its first advance.
     - serious
     - A row's first header carries ``last_use``. The store is released only after that row, and a load is taken only into an empty store.
     - ``+case=act``
   * - S3. One refill collision early in an exponent section sends every later word of that lane to a tail buffer that drains only in the next raw section, so 25 words meet 16 entries and the port stops for good.
     - serious
     - Every lane with a free ring port takes its oldest waiting word in every cycle, several lanes at once, in every section.
     - ``+case=skew``, ``+case=workload``
   * - S4. An asynchronously asserted reset reaches thousands of synchronous reset inputs inside their setup window, so ``r_valid`` or ``w_ready`` can stay high for a cycle after the logic behind them was cleared.
     - serious
     - Both edges of each reset pass three plain flip-flops, the reset net is timed as an ordinary path, and the latency is part of the minimum length. Each of ``w_ready``, ``a_ready``, ``r_valid`` and ``ring_out_valid`` is its register ANDed with the inverted synchronized reset, so it is low from the cycle in which the reset arrives and nothing transfers on the edge where the logic takes it.
     - ``+case=core_reset`` (every port busy when the pin falls), ``+case=ring_reset``, ``+case=resets``, timing of the reset paths
   * - S5. Choosing the lane count nearest 50,000 cells could select 7 lanes, whose rows take at least 1,171 cycles.
     - serious
     - Eight lanes are kept, since only eight meet the locked 1,040-cycle row time. Six and seven are synthesized for the record.
     - ``runs/lanes.txt``, ``+case=workload``

Faults found after the reviews
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1. Both resets from power-up at their minimum lengths: the core reset ends after 16 ns, before the ring reset has reached the core side of the control mailbox (about 33 ns), so the receiver loads an unknown control word and ``w_ready`` and ``a_ready`` are unknown from 21 to 78 ns in the four-state simulation of the placed netlist.
     - serious
     - The specification requires a core reset of at least 48 cycles when both resets start together at power-up. No core-side logic can tell a ring node in reset from one that is running before the ring reset arrives, so the length is the fix.
     - ``tests/four_state`` (order ``together``), the bench's power-up sequence

   * - F2. In the flow's ``shift`` sessions the scan enable, held at 1, reaches the test enable of every lane clock gate, and the timer then passes no clock edge through the ICG. The registers behind the gates went untimed, so the ECO stage saw no hold miss at the chain heads in the lanes while sign-off read up to -59.6 ps there (run signoff-2).
     - serious
     - The flow's ``shift`` sessions hold the scan enable at the flip-flops' ``SE`` pins and leave the clock gates free (``flow/shift_mode.tcl``), and the ECO stage times that mode one corner a session, slow then fast, as sign-off does.
     - ``slack`` in sign-off, ``runs/eco-2.rst``
   * - F3. The first grid fed each 64x21 table macro through one or two 0.12 um M5 straps and spread the bump current over 1.6 um M8 and M9 straps at 16 um, so the static drop reached 3.5% at the tables against 2% (run signoff-1).
     - serious
     - The floorplan's grid has M5 straps every 1.08 um over every macro, M7 at 5.4 um, and M8 and M9 of 2.0 um at 8 um. Rebuilt on the routed layout of run eco-1, it read 1.51% and 1.52% (run grid-trials), and the layout routed with it from a clean checkout reads the same (run signoff-4).
     - ``ir`` in sign-off, ``runs/signoff-4.rst``
   * - F4. A ring reset alone while the stream runs with ``ROW_BLOCKS`` below 8. The core's copy of ``CTRL`` falls back to the reset value, and a row whose first header reaches ingress after that is read as 8 blocks long, although the header beat was taken before. Which row this hits depends on the phase of the two clocks. A register read added after each reset moved the timing of ``+case=ring_reset``, and its row 23 returned ``bda3dd90`` against ``3f95f1b7``.
     - minor
     - No RTL change, because ``ROW_BLOCKS`` is read at the start of each row as specified. After a ring reset the source must rewrite ``CTRL`` before it sends another row. ``+case=ring_reset`` writes ``ROW_BLOCKS`` and ``ACT_BEATS`` as 0, which the core takes as 8 and 1,024 like the reset values, and ``+case=resets`` resets the ring alone only after the stream has drained.
     - ``+case=ring_reset``, ``+case=resets``
   * - F5. A row's last beat, then the next row's first header, and the stream stops or ``enable`` falls before that record's exponent beats. Near the end of its chunk each lane waited for the first word of its next chunk once the next header had been parsed, and that word never came, so the row's last advances and its result never did (at 6, 7 and 8 lanes).
     - serious
     - A lane waits for the next chunk's first word only once that word is in its ring. Otherwise it goes on, and the chunk switch refills from the ring, as it does when the next header is not yet parsed.
     - ``+case=backpressure,drain`` (32 stops behind a row of one or two blocks, the header alone and ``enable`` = 0 after it among them, each against the result latency), ``make bench-lanes`` at 6 and 7 lanes
   * - F6. Port budgets are taken against the port register whose clock arrival lies nearest the mean over the corners that a session loads. A's setup session loads two corners and read the path from ``r_ready`` at +23.2 ps, the guard-band check loads the slow corner alone and read it at 7.6 ps against its +10 ps bar, and ``make port-slack`` read B's at -7.6 ps, while both sign-offs passed (run signoff-11).
     - serious
     - The setup session's target is +30 ps, so every path, a port path with either reference included, ends above the guard-band bar.
     - ``make guard-bands``, ``make port-slack``, ``runs/signoff-11.rst``

Area recovery plan
------------------

The plan for a smaller outline at the same 56% starting utilization was reviewed against the requirements and release 1.0 by reading, in one round.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1. The first plan took the growth after synthesis (about 2,130 um2) as the main lever, but the outline follows the placed area. About 1,030 um2 of that growth comes after placement, and about 816 um2 is the scan conversion that full scan needs, so at most about 280 um2 of a 1,040 um2 cut lay there.
     - serious
     - Each lever is budgeted in placed area. Synthesis and the RTL supply the cut, with area mapping where the paths keep slack at placement and delay mapping kept where the worst endpoints lie.
     - ``make area-report`` (``runs/area-1.0.txt``), a placement per lever with area, WNS and TNS against 1.0 (``runs/area-1.rst``)
   * - A2. Downsizing after the route stage's repair rounds judges delay alone. Nets pushed over 95 ps go to B's slew session, and endpoints squeezed under 20 ps of setup can't take B's hold buffers, so B fails while A still signs off.
     - serious
     - Downsizing only at placement, ahead of the tree stage's slew and hold repair. A's guard-band check fails over 1,000 nets above 95 ps, on a fast hold endpoint under 10 ps with under 20 ps of setup, and under +10 ps of setup WNS.
     - ``make guard-bands`` and its bad copy, ``make eco-b-check`` on the new A
   * - A3. Removing buffers that serve no bar in a functional session removes the shift mode's hold buffers at the chain heads and reset pins, and eats the guard band of about 1,000 scan inputs.
     - serious
     - Hold, port, shift-path buffers and macro clock taps keep their cells. Downsizing runs at placement only, with the port buffers held, and each placement is timed in both modes at both corners.
     - ``make place-judge`` (``runs/area-1.rst``)
   * - A4. A uniform 4.8% cut of the 2:1 outline takes the corridor under the north macro row from 15.4 to about 11 um, the only low-layer route for the ring words and the ``w_ready`` cone, and narrows the east column that holds decoders 4 to 7.
     - serious
     - The outline keeps release 1.0's height, so the corridor keeps its tracks, and only the east column is narrowed. Pins, grid, feed points and channels follow from the outline by script.
     - global route and congestion of the compact placement against 1.0, fit of lane 7's decoder and the reducer (``runs/area-1.rst``)
   * - A5. One build folder for both outlines lets the new one overwrite 1.0's signed databases and feed points, a variable missing from a stamp leaves a stage up to date, and B's route on a new layout starts from a pin of 1.0's.
     - serious
     - ``make VARIANT=compact`` has its own folders, sign-off names, power file, pin order and record rows, its settings join every stamp, and B on it starts with no carried pin. A run of one variant does not share the machine with a router or sign-off of the other.
     - CI builds both variants through global placement, B's first route on the compact A

Reset tests
-----------

The resets are tested at their minimum lengths: 16 ``core_clk`` cycles for the core reset alone, 4 ``ring_clk`` cycles for the ring reset, and 48 ``core_clk`` cycles for a core reset that starts together with the ring reset at power-up. After every reset, including the power-up reset of every run, the bench reads all eight registers over the ring and compares them with the reset values of the interface. ``CTRL`` must read its reset value, or the last write that the node took after the ring reset ended. ``STATUS``, ``ROWS`` and ``BLOCKS`` must read 0, or after a ring reset alone the core's own values.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Run
   * - Core reset alone, in mid-traffic
     - ``+case=core_reset`` (rows in flight with gaps and backpressure, lanes stalled in a raw section, no vector loaded), ``+case=resets``
   * - Ring reset alone, in mid-traffic
     - ``+case=ring_reset`` (stream running), ``+case=resets`` (rows in the lanes, reducer and FIFO)
   * - Both resets together
     - power-up of every run, ``+case=resets`` (asserted together, ring released first, core released first)
   * - From a random start state
     - ``+case=resets``, each reset at a random point of four rows in flight and at a random phase of its clock. The power-up reset from random and all-ones states is run by ``gatesim`` on the netlists. The sign-off bench's RTL runs start from zeros, and ``make bench-lanes`` runs the RTL at six and seven lanes from eight random starts.
   * - In each cycle of a transfer between clocks
     - ``+case=resets``: after a ring reset that restarts both mailboxes, a one-word load sets ``vector_loaded`` and a ``CTRL`` write frame follows. The core reset is asserted in each ``core_clk`` cycle from the load to 75 cycles later, in two passes, and the ring reset in each ``ring_clk`` cycle from four cycles before the frame to 13 cycles after its start. ``+case=core_reset`` and ``+case=ring_reset`` reset the core and the ring in each ``ring_clk`` cycle of a ``CTRL`` frame.
   * - An access in the first cycle after each reset ends
     - core reset: a table header beat and an activation load are offered through the reset, and the header must be taken within 260 cycles of the release (``+case=core_reset``, ``+case=resets``). Ring reset: a ``CTRL`` write frame in the first ``ring_clk`` cycle after the release, taken whole or not at all (``+case=ring_reset``).
   * - Ports and registers after each reset
     - every run that resets: the register read above, ``w_ready``, ``a_ready`` and ``r_valid`` low from the fourth ``core_clk`` edge after the pin falls to the fifth after it rises, no transfer on that fourth edge, ``ring_out_valid`` low from the fourth ``ring_clk`` edge after its pin falls to the fourth after it rises, and no weight beat taken while the core's ``CTRL`` holds ``enable`` at 0 after a ring reset

reset-1: ports at the reset's arrival, the realignment register, and the mixed-density row time
================================================================================================

Two faults of release 1.0's RTL concern state at a reset, and one requirement was met only per record. All runs below are on the RTL with Verilator (the sign-off bench and own benches built from the same sources), with ``core_clk`` at 1.0 ns.

Ports at the reset's arrival
----------------------------

``w_ready``, ``a_ready``, ``r_valid`` and ``ring_out_valid`` were registers cleared by the synchronized reset on the same edge as the logic behind them. With the pin falling just after edge 0, the synchronizer's third stage is high after edge 3 and the core registers take the reset on edge 4, so each port was still high in the cycle that ends at edge 4, and a weight beat, an activation beat and a result transferred on that edge and were lost. Each port is now its register ANDed with the inverted synchronized reset (commit b56404b). The reducer's handshake reads the register, which differs from ``r_valid`` only in the cycle where the reset overrides all that it drives, so the ``r_ready`` path is unchanged.

The bench's reset windows now start at the fourth edge after the pin falls, a transfer on that edge fails the run, and ``+case=core_reset`` ends with all three core ports busy when the pin falls (a table and a vector offered from the second edge, three results held at the port).

=======================  ======================================================================  ======
Run                      Release 1.0's RTL (commit 04de583)                                      Now
=======================  ======================================================================  ======
``+case=core_reset``     ``w_ready high during core reset at 1744.50 ns``                        pass
``+case=ring_reset``     ``ring_out_valid high during ring reset at 4501.66 ns`` (sweep step 0)  pass
``+case=resets``         ``w_ready high during core reset at 1267.50 ns``                        pass
=======================  ======================================================================  ======

With one module at a time taken back to release 1.0, each port is caught on its own: ``a_ready`` and ``w_ready`` by ``+case=core_reset``, ``r_valid`` only by its new closing case (``transfer on the fourth edge``, weight, activation and result all 1), and ``ring_out_valid`` by ``+case=ring_reset`` and ``+case=resets``. The sign-off bench passed 16 of 16 items in 27 s, coverage read 98.9% of lines and 98.2% of branches, and the mutants 26 of 30 and 19 of 20, with the five survivors of ``runs/mutants.rst`` and no drawn mutant on the changed lines.

Realignment register below eight lanes
--------------------------------------

With ``LANES`` below 8, ingress keeps the raw bytes left over from the last word in ``leftover`` and ORs them into the next word. It was loaded only on an advance and had no reset, so after power-up, or after a reset that cut a block, its stale bytes entered the first row. It is now cleared by the core reset (commit b56404b). The 8-lane netlist has no such register.

``make bench-lanes`` builds the project's bench with the design at 6 or 7 lanes and runs two cases from eight random register starts: the first row after power-up, whose only nonzero weight is +1.0 at column 0, and rows after a 16-cycle core reset that cuts a block's raw section after each of raw beats 0 to 11.

========  ==========================================  ==========================================  ========
Lanes     Release 1.0's RTL                           Mended ports, ``leftover`` without reset    Now
========  ==========================================  ==========================================  ========
6         15 of 16 runs fail                          15 of 16 fail (``row 1 result bed15e0d``,   16 pass
                                                      expected ``bed9a0bd``)
7         11 of 16 runs fail                          not run                                     16 pass
========  ==========================================  ==========================================  ========

At six lanes the first row after power-up was wrong from 7 of 8 starts (``row 0 result bf787000, expected 3f540000``). A cut after raw beat ``k`` leaves bytes over unless ``8 (k + 1)`` is a multiple of 6, so ``k`` = 2, 5, 8 and 11 came out right. The catch of the power-up case depends on the start (3 of 8 at seven lanes), which is why the target runs several.

The other registers without a reset were read for the same cause: every ``always_ff`` target without a reset branch, at 6, 7 and 8 lanes (126 register names, 118 of them at eight lanes), and the SRAM contents that are read as state. Each is reloaded every cycle or masked until written, by a valid bit, a count, or an overwrite that comes before any read, after power-up and after a core or ring reset at any cycle. A bench of its own confirmed this from random starts at 6, 7 and 8 lanes, with a 20-cycle core reset in every cycle from a stream's first beat to its result (one- and two-block rows). Not simulated: ring resets that cut a frame (read only), resets shorter than the minimum, cuts during malformed streams or with a flag set, and cuts with the tail buffer full.

Row time of a mixed stream
--------------------------

Requirement 1 holds for the stream's average. A record of ``B`` header and exponent beats takes ``max(128, B + 64)`` cycles, because the lanes decode a block's high half during the next record's header and exponent section, so a light record's spare cycles do not carry over to a heavy one. ``make row-time`` runs the bench on ``tests/cases/row_time``: rows of four records of 10-bit codes (145 beats) and four of 15 words a lane (95 beats), 960 beats a row and exactly 15.0 bits a weight, seven rows alternating and seven with the heavy records first::

  stream_bits_per_weight 15.0000
  row_time FAIL row time 1092.00 cycles (alternating) over 1040, row time 1092.00 cycles (heavy first) over 1040

All 13 intervals between the 14 results were 1,092 cycles (4 x 145 + 4 x 128), and every result was right. The miss is listed in ``signoff/pending`` as ``row_time``, and the workload still reads 1,024 cycles at 14.681 bits a weight.

Parnassus-WDE specification
===========================

Parnassus-WDE decodes a compressed BF16 weight stream and multiplies it against a stored activation vector, one matrix row at a time, at eight weights per cycle. It returns one FP32 result per row. The block is one flat level, ``wde``, in ASAP7 at 1.0 GHz, with 22 SRAM macros. The ports and ring registers are given in the interface document, and the plan review is in the design review document.

Overview
--------

A tensor is sent as one table record followed by its rows. A row of 8,192 columns is eight block records of 1,024 columns. Each weight is BF16. Its exponent is coded with a per-tensor canonical Huffman code of 1 to 10 bits and at most 64 values, and its sign and mantissa byte is sent raw.

The block has five units.

======================  ===========================================================================
Unit                    Function
======================  ===========================================================================
``wde_ingress``         weight port, record parser, table loader, word distributor, raw-byte path
``wde_lane`` (8)        ring refill, bit buffer, canonical decode, rank, table read, join
``wde_mac`` (8)         exact BF16 product and four interleaved FP32 partial sums
``wde_reduce``          row reduction in a fixed order, result FIFO and result port
``wde_act_store``       activation port and four activation banks
``wde_ring``            register ring node on ``ring_clk`` and the crossing into the core
======================  ===========================================================================

The lane count is the parameter ``LANES``. The format and the RTL are defined for 6, 7 and 8 lanes. The design is built with ``LANES = 8``, because only eight lanes meet the row time of 1,040 cycles (an 8,192-column row needs at least 8,192 / 7 = 1,171 cycles with seven lanes).

Lane ``l`` owns the columns ``c`` of a block with ``c mod LANES = l``. Its ``k``-th column of a row, counted from 0 in column order, is called its column ``k``.

Stream format
-------------

Every record starts with a header beat. Bits 3:0 of the header give the record type.

=========  ===============  ===============================================
Type       Name             Length in beats
=========  ===============  ===============================================
1          table record     5
2          block record     1 + ceil(W / 4) + 64, with W words of exponents
others     (illegal)        flagged as a record error
=========  ===============  ===============================================

Bit ``i`` of a beat is bit ``i`` of ``w_data``. Byte ``n`` of a beat is bits ``8n+7:8n``, and 32-bit slot ``s`` is bits ``32s+31:32s``.

Table record
~~~~~~~~~~~~

=================  ===========================================================
Header bits        Content
=================  ===========================================================
3:0                1
15:4               zero
16+7i+6 : 16+7i    ``N[i+1]``, the number of codes of length ``i+1`` bits, i = 0 to 9
127:86             zero
=================  ===========================================================

Beats 1 to 4 carry the exponents in rank order. Byte ``n`` of beat ``m`` is the exponent of rank ``16(m-1) + n``. Ranks at or above the number of codes are don't-care.

The codes are canonical. With ``C[1] = 0`` and ``C[L] = 2 (C[L-1] + N[L-1])``, the codes of length ``L`` are ``C[L]`` to ``C[L] + N[L] - 1``, and their ranks start at ``B[L] = N[1] + ... + N[L-1]``. Ranks are taken in order of code length and then code value.

A table is accepted when the total ``N[1] + ... + N[10]`` is 1 to 64 and the Kraft sum ``N[1] 2^9 + N[2] 2^8 + ... + N[10]`` is at most 1,024. An incomplete code is legal, so a tensor with one exponent value has the single code ``0`` of one bit. Any other table is rejected (status bit ``table_rejected``), the lanes keep no table, and the port stops as described under errors.

Block record
~~~~~~~~~~~~

=================  ===========================================================
Header bits        Content
=================  ===========================================================
3:0                2
4                  ``last_use``: this row is the last one on the current activation vector
7:5                zero
8+6l+5 : 8+6l      ``W[l]``, the chunk length of lane ``l`` in 32-bit words, l = 0 to LANES-1
127:8+6 LANES      zero
=================  ===========================================================

``last_use`` is read from the first block record of a row and ignored in the others.

**Exponent section.** Lane ``l``'s codes for the block are packed into its chunk, most significant bit first. The first code starts at bit 31 of the chunk's first word and each code follows the last without a gap. The last word is padded with zeros. A well-formed chunk has exactly the words that its codes need, so ``W[l] = ceil(bits / 32)``.

The chunks are interleaved word by word in lane order. Round ``r`` holds word ``r`` of every lane whose chunk has more than ``r`` words, lane 0 first. The words of the section are numbered in that order from 0 to ``W - 1``, with ``W = W[0] + ... + W[LANES-1]``. Word ``j`` is in slot ``j mod 4`` of exponent beat ``floor(j / 4)``. The unused slots of the last beat are zero, and a block whose chunks are all empty has no exponent beat.

**Raw section.** It has 64 beats. The block's 1,024 raw bytes (bit 7 the sign, bits 6:0 the mantissa) are split into the low half, columns 0 to 511, and the high half, columns 512 to 1,023. Byte ``n`` of beat ``k`` carries column ``8k + n`` for ``n`` below 8 and column ``512 + 8k + (n - 8)`` for ``n`` of 8 and above.

The decoded weight of column ``c`` is ``{raw[7], exponent[7:0], raw[6:0]}``.

Example
~~~~~~~

A table with ``N[1] = 1``, ``N[2] = 1`` and ``N[3] = 2`` gives the codes ``0``, ``10``, ``110`` and ``111`` for ranks 0 to 3. Its Kraft sum is 512 + 256 + 2 x 128 = 1,024. The exponent sequence of ranks 0, 2, 1, 3, 0 is coded as ``0 110 10 111 0`` and packed into bits 31:22 of the first chunk word as ``0110 1011 10``.

Decode
------

Each lane holds a copy of the canonical decode registers: for each length ``L`` the limit ``LIM[L] = (C[L] + N[L]) 2^(10-L)``, and the offset ``OFF[L] = (B[L] - C[L]) mod 64``. Let ``X`` be the ten bits at the lane's bit position, most significant first. The code length is the least ``L`` with ``X < LIM[L]``, and the rank is ``(X >> (10 - L)) + OFF[L]`` modulo 64. The exponent is the lane table's entry at that rank.

If no ``L`` matches, the window is not a code. The lane sets ``decode_error``, takes the length as 10, and forces the exponent to 0.

The lane decodes its chunk's codes in order, one for each of its columns of the block. After its last column of the block, it moves to the first bit of its next chunk, and whatever remained of the old chunk (padding, or words past the end of a long chunk) is dropped. Where fewer than ten bits of the chunk remain and no code ends within them, the lane sets ``chunk_overrun``, and ``decode_error`` too when those bits followed by zeros match no code. That code and the rest of the lane's columns of the block take the exponent 0. Bits of the next chunk are never used for the current block.

Arithmetic
----------

BF16 and FP32 values follow IEEE 754 binary formats, with these rules.

- An input whose exponent field is 0 is a zero of its sign (subnormal inputs are flushed).
- A result whose exponent, after rounding to 24 bits with an unbounded exponent range, lies below the normal range becomes a zero of the result's sign.
- Every NaN result is the canonical NaN ``0x7FC00000``. A NaN input, ``inf x 0`` and ``inf + (-inf)`` give NaN.
- An overflow gives an infinity of the result's sign.
- Sums are rounded to nearest, ties to even. ``x + (-x)`` is ``+0``, ``(+0) + (-0)`` is ``+0``, and ``(-0) + (-0)`` is ``-0``.

**Product.** The BF16 product of the activation and the weight is formed exactly: the two 8-bit significands give a 16-bit product, which FP32 holds without rounding. The sign is the exclusive OR of the signs.

**Partial sums.** Lane ``l`` keeps four partial sums ``P[l][s]``. Column ``k`` of the lane adds its product into ``P[l][k mod 4]``, in order of ``k``. Each partial sum starts at ``+0`` for every row, and the update is ``P = P + product``.

**Row reduction.** The lane sums are ``S[l] = (P[l][0] + P[l][1]) + (P[l][2] + P[l][3])``. The row result is ``((S[0] + S[1]) + (S[2] + S[3])) + ((S[4] + S[5]) + (S[6] + S[7]))``, where a lane that does not exist (``LANES`` below 8) gives ``S[l] = +0``.

Pipeline
--------

All lanes advance in lockstep, because one activation word serves every lane. An *advance* moves every lane to its next column. For ``LANES = 8``, advance ``a`` of a row (0 to 1,023) covers row columns ``8a`` to ``8a + 7``, uses activation word ``a``, and takes its raw bytes from the low half of raw beat ``a mod 128`` while ``a mod 128`` is below 64, and from the staged high half otherwise. For fewer lanes a block takes ``ceil(1024 / LANES)`` advances (147 for 7, 171 for 6), the last of them partial, and a realignment register in ingress and a second activation read give each advance its bytes and activations.

The advance for the next cycle is computed from registered state only, and it is registered once for each lane. The next cycle advances when all of these hold:

- every lane holds at least 20 bits of its chunk, or the rest of its chunk, or has finished its columns of the block;
- for a low-half advance, the skid buffer holds the matching raw beat;
- the activation vector is loaded;
- the row, if this is its first advance, has a free result slot (the reducer and the result FIFO hold four rows);
- the lane tables are valid and not being written.

Advance moves the decode stage, the activation read and the staging read. It does not wait on its own effects. Each macro's chip enable comes from its own request: an ingress write, a refill read, an advancing read, or a table write. Each lane's clock gate is enabled by advance, a refill, a table write, the core reset, or a valid bit in any later stage, so a row drains to the result port when the stream stops.

Lane stages, counted from the advance in cycle ``A``:

=========  ==================================================================================
Cycle      Work
=========  ==================================================================================
A          window select, compare with the ten limits, one-hot length, next bit position
A+1        rank, sampled as the table address at the end of the cycle
A+2        table read data captured
A+3        join with the raw byte into the BF16 weight, operands registered
A+4        BF16 product, formed exactly
A+5..A+8   FP32 addition into the partial sum of the column's slot, four stages
A+10       the row's partial sums leave the lane, after its last advance
=========  ==================================================================================

The raw byte and the activation of advance ``A`` reach every lane from registers in cycle A+3. Both travel about 150 to 180 um to the far lanes, so each passes one register on the way.

The next bit position is selected from ten precomputed sums, so no adder follows the compare. The ten limits and offsets are in registers beside the decoder.

**Exponent rings.** Each lane has a ring of 256 words in its 256x32 macro. Ingress writes the lane's words in order, and the lane reads them in order into a bit buffer of three words. A refill read is issued when the buffer and the reads in flight leave room for another word. The ring's single port serves one access a cycle, and a refill read has priority over an ingress write.

**Tail buffer.** Every exponent word enters a 16-entry buffer in ingress, tagged with its lane. In every cycle, each lane whose ring port is free takes its oldest waiting word, so several lanes are served in one cycle. Words of one lane are written in arrival order. A beat is taken only when the buffer has room for its four words. The buffer holds the skewed tail of a record (up to 14 words of one lane arriving four to a beat) and drains during the following raw section. With ``k`` lanes coding every exponent in 10 bits, all other lanes shorter, the longest chunk exceeds the others by at most 40 - 26 = 14 words at 15 bits a weight, and the ring port is free in at least two cycles of three, so 16 entries suffice.

**Staging.** The high half of raw beat ``k`` of block ``b`` is written to staging macro ``b mod 2`` at address ``k`` when the beat is taken. It is read for advance ``64 + k`` of the block, from address registers loaded in that advance's cycle A, and reaches the lanes in A+3 like the low half. The weight port has a pin register and a two-entry skid buffer, so ``w_ready`` can be registered at one beat a cycle.

**Table load.** The counts of a table record are checked first, and its four exponent beats are then parked at addresses 64 to 71 of the staging macro that the next block will use. Once no block of the old table is queued and no lane has advanced for three cycles (the last table read is at A+2), the ranks are written to all lane tables at once, one rank a cycle, and the decode registers are loaded. Blocks taken after the table wait for that write before they advance. A block record is legal once a table has been accepted since reset or since the last rejection.

**Activation store.** Word ``j`` of the vector (columns ``8j`` to ``8j+7``) is in bank ``j mod 4`` at address ``floor(j / 4)``. A load writes ``ACT_BEATS`` beats, words 0 to ``ACT_BEATS - 1``, one a cycle. The store is empty after reset. A load is taken only while the store is empty, and once its first beat is taken the whole vector is loaded before a row starts. The store is emptied when the last advance of a row whose first header has ``last_use`` set has read its word. So every row uses exactly one vector, and which vector a row uses follows from the stream alone.

**Result.** After a row's last product has been added, its 32 partial sums move to the reducer, which adds them in the fixed order above with one pipelined adder while the lanes start the next row. The result enters a four-entry FIFO in front of the result port.

Rates
-----

================================  ============================================
Item                              Per block of 1,024 columns, LANES = 8
================================  ============================================
Lane cycles                       128
Stream beats at 15 bits a weight  120 (1 header, 55 exponent, 64 raw)
Ring accesses, busiest lane       40 writes and 40 reads at most
Staging accesses                  64 writes and 64 reads, to alternate macros
Activation reads                  128
Table reads per lane              128
================================  ============================================

The lanes decode the low half of block ``b`` during its raw section, and its high half during the header and exponent section of block ``b+1``. A record of ``B`` header and exponent beats therefore takes ``max(128, B + 64)`` cycles when its chunks are well formed (words past the end of a long chunk can slow the port) and the stream and the activation store do not stall it. A row of records of at most 64 header and exponent beats takes 1,024 cycles plus a fill of at most 16, and every record at 15 bits a weight or less has at most 56 (a record of 120 beats averages 15 bits a weight). With seven lanes the low half takes 73 advances, so a record takes ``max(147, B + 73)`` cycles, and with six lanes it takes 171.

The design thus meets the row time of 1,040 cycles record by record, not on the stream's average, and a row whose records mix densities can exceed 1,040 cycles although it averages 15 bits a weight. Rows that alternate four records of 10-bit codes (145 beats) with four of 15 words a lane (95 beats), 960 beats and exactly 15.0 bits a weight, take 1,092 cycles between results in either order (measured by ``make row-time``).

At a tensor change the table record waits for the last row's codes to pass their table reads (at most 8 cycles after the row's last advance) and then takes 64 cycles to write the tables, so the next tensor's first advance comes at most 80 cycles after the last advance of the previous tensor.

Errors
------

===================  ============================================================  ===========================
Flag                 Cause                                                         Effect
===================  ============================================================  ===========================
``table_rejected``   table record with 0 or over 64 codes, or Kraft sum over 1     port stops, tables invalid
``record_error``     unknown type, block with no valid table, table inside a row   port stops
``decode_error``     window that matches no code                                   exponent 0, length 10
``chunk_overrun``    code that ends past its chunk                                 exponent 0 to block end
===================  ============================================================  ===========================

``record_error`` is set when ingress parses the offending header, and ``table_rejected`` when the table check ends, about 12 cycles later. While either is set, ``w_ready`` stays low until both are cleared over the ring. After the clear, the beats that the port took after the offending header are parsed as records, so a source recovers from these flags with a core reset. A table record inside a row (after a block record that is not the row's last) sets ``record_error`` alone, and its counts are not checked. An error inside a row leaves the row open, and the block records after the clear complete it. A flag that the core sets in the same cycle as a ring write clears it stays set.

Clocks and resets
-----------------

=============  ==========  ===================================================================
Clock          Period      Use
=============  ==========  ===================================================================
``core_clk``   1.0 ns      every unit but the ring node; 10 ns in scan shift
``ring_clk``   10 ns       ring node and its registers, asynchronous to ``core_clk``
=============  ==========  ===================================================================

Each reset input is synchronized in its own domain by three plain flip-flops, on both edges, and the synchronized reset is synchronous in every flip-flop of the domain. Reset assertion therefore reaches the logic three cycles after the pin and is timed as an ordinary path. In scan mode (``scan_mode`` high) the pin drives the reset directly.

**Core reset alone.** ``core_rst_n`` low for at least 16 ``core_clk`` cycles (the synchronizer, the lane clock gates, which the reset opens, and one more cycle). It empties every pipeline, buffer, ring pointer, FIFO and table, marks the activation store empty and the tables invalid, and drops the partial row. ``w_ready``, ``a_ready`` and ``r_valid`` are low from three cycles after the pin falls until two cycles after the synchronized reset ends. The core's copy of the control register returns to its reset value and is refreshed from the ring node within 200 ns of the reset's end. The ring node and its registers are not affected, and a ring access during a core reset completes, with counters read as 0 once the core reset has reached them.

**Ring reset alone.** ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles. It drops any partial frame, returns every ring register to its reset value, and restarts the crossing. ``ring_out_valid`` is low during the reset and in the cycle after it. The core keeps its copy of the control register, and goes on taking beats, until the copy takes the reset value within 200 ns of the reset's end. The core then stops taking beats (``enable`` is 0). The core pipeline and its data are not affected.

**Both together.** Each must meet its own length. At power-up, when both resets start together, the core reset must last at least 48 ``core_clk`` cycles, because the core side of the mailboxes is cleared by the ring reset, which takes up to three ``ring_clk`` cycles and two ``core_clk`` cycles to arrive there. A core reset released earlier finds the mailbox receiver in an unknown state and can load an unknown control word, so ``w_ready`` and ``a_ready`` can rise. The order of release is free.

Crossings
---------

The core and the ring node exchange two mailboxes, each a data register held stable while a toggle crosses through a two-flip-flop synchronizer:

- ring to core: the control register and a clear mask for the error flags; the ring node resends the control register continuously, and a clear mask once;
- core to ring: the status flags and counters, resent continuously.

A mailbox round trip takes at most 4 ``ring_clk`` and 4 ``core_clk`` cycles, so a register read over the ring returns a status at most 100 ns old, and a control write reaches the core within 100 ns of the frame's last byte.

Scan
----

Full scan uses the ASAP7 scan flip-flop. Sixteen chains of balanced length run on ``scan_in`` to ``scan_out``. The ``ring_clk`` flip-flops form chains of their own, and the reset synchronizers are not scanned. ``scan_en`` drives the test enable of every lane clock gate. Scan outputs are low outside shift. In the ``shift`` mode both clocks run at 100 MHz.

The timer passes no clock edge through an ICG whose test enable is held at 1, so the registers behind the lane clock gates would go untimed in the flow's ``shift`` sessions. Those sessions hold the scan enable at the flip-flops' ``SE`` pins instead and leave the clock gates' test enable free (``flow/shift_mode.tcl``). The chain heads in the lanes are clocked up to 80 ps after the mean arrival at the port registers, against which the scan inputs are budgeted, so they take a few hold buffers each.

Floorplan
---------

The core is a rectangle of about 2:1 with the weight port on the north edge, the activation port on the west edge, the result port on the east edge, and the ring, scan, clocks and resets on the south edge. It is 284 x 141.48 um (524 rows) inside a die of 288.32 x 145.8 um (a 2.16 um margin), origin at the south-west corner of the core. This outline is fixed at RTL freeze. It was measured on the first full pass, whose placement reached 56.5% utilization on it with the frozen RTL.

===============  ==========  ============  =============================================================
Region           x (um)      y (um)        Contents
===============  ==========  ============  =============================================================
Activation       0 to 95     0 to 84       banks 0 to 3 in two facing pairs, channels holding bank logic
North-west       0 to 95     99.5 to 141   staging macros in a facing pair, ingress logic from x = 47
Ring band        95 to 218   99.5 to 141   rings in four facing pairs, lanes 2p and 2p+1 in pair p's channel
Lane strips      95 to 218   0 to 99.5     one 15.4 um strip a lane under its ring, table at the strip's top
East column      218 to 284  0 to 141      reducer, result FIFO, result pins
===============  ==========  ============  =============================================================

Every macro pin is on M4 on one vertical edge, so macros stand in ``R0`` or ``MY`` with that edge towards their logic, with a 14 um channel on the pin edge (narrower rows get no taps). Signals route on M1 to M7, and M8 and M9 carry only power. The activation word and the raw bytes are registered once on their way to the far lanes.

The logic is not fenced. A lane's decoder (its logic outside the MAC, about 3,900 cells) takes about 21 um of the band's width at the placement density, more than its 15.4 um strip, so the placer lays the decoders out in ring order, each further east of its ring, with the last four in the east column. The ingress and its ring-word distributor take the channels of pairs 0 and 1. The decoders of the odd rings, whose pins face west, therefore lie behind their rings (up to 73% of the cells on a ring's pins), and their read data runs back past the ring, with over 500 ps of setup slack at placement. Guides that held each decoder to its strip cost 165 ps of setup at placement. Rings turned east with channels of their own put the decoders in front of the pins, but lengthened the lane clock trees and missed setup by 34 ps at global route (run lanes-1).

Sizes and margins
-----------------

The plan estimated 50,000 cells. The first synthesis gave 92,300 at eight lanes (11,100 flip-flops), and the first placements about 96,000 cells in 12,100 um2, because each lane with its FP32 adder and multiplier takes about 7,800 cells, the ingress 15,900 and the reducer 8,900. With the macros' 10,325 um2, the starting utilization of 56% gives a core of 40,100 um2, so the outline is 284 x 141.48 um. The macros keep the distances of the first floorplan (drawn on 256 x 128 um) from the west and north edges, and the added room lies under the ring band and in the east column.

A smaller outline is built as the variant ``compact`` beside this one (``make VARIANT=compact``). Its core keeps the height of 141.48 um, so the corridor under the north macro row keeps its tracks, and only the east column narrows. The core width is derived from the placed cell area with the taps, at 56% utilization: width = (cells + 10,325 um2 of macros) / 0.56 / 141.48 um. A die of at most 40,000 um2 (a core of 270 um) needs about 11,070 um2 of placed cells, against 12,372 um2 here. The levers and their placements are recorded in ``runs/area-1.rst``, and no outline has been fixed for the variant yet.

At the slow corner a 1,000 ps cycle leaves about 800 ps of logic after 30 ps of uncertainty, the 5% derate, skew and the flip-flop's own delay. A macro read uses about 270 ps of it. The exponent loop is budgeted at 250 ps for the window select, 150 ps for the compare, 100 ps for the one-hot pick and 100 ps for the bit-buffer shift.

Every macro input has 50 ps of hold, 55 ps with the 10% derate for a typical-only view. The macro clock pins are therefore hung on the tree about 60 ps ahead of the launching registers, and the rest is fixed with delay cells.

Guard bands of stepping A
-------------------------

Stepping A signs off with 5 ps of hold uncertainty and a 160 ps slew limit, and stepping B with 10 ps and 110 ps on the same routed database, disturbing at most 4% of the instances. The flow of stepping A therefore repairs past its own limits, so that B finds little to change:

===================  ===========  =============================================================================
Repair               Flow target  Reason
===================  ===========  =============================================================================
Hold                 +10 ps       covers B's extra 5 ps of uncertainty with 5 ps left for routing and extraction
Hold before routing  +15 ps       macro inputs in the functional mode and every shift-mode endpoint, whose slack
                                  extraction lowers by up to 11 ps against global-route parasitics
Hold after routing   0 ps         only endpoints that extraction leaves below 0 ps take buffers, to +5 ps, so a
                                  layout without such endpoints is not routed again
Signal slew          about 99 ps  ``repair_design -slew_margin 38`` on 160 ps, under B's 110 ps with 10% to spare
Capacitance          10% margin   keeps the drivers that the slew repair chose
Clock slew           about 60 ps  the tree is built to 60 ps at the slow corner against the 80 ps limit
Setup after routing  +30 ps       cells on the paths under it take a faster threshold flavour on the extracted
                                  layout, wires kept, while the hold through each stays at 3 ps; no repair runs
                                  after the detailed route, B's sessions cost up to 15 ps of setup, and a port
                                  path reads up to 16 ps less with the slow corner alone as the budget's
                                  reference
===================  ===========  =============================================================================

Without these, about a third of A's repaired hold endpoints and about 2% of its nets would need B's attention. The routed database of A is measured for the hold endpoints within 5 ps of failure and the signal nets over 110 ps (``make guard-bands``), and the counts are recorded in ``runs/``. The same check fails A where B would find more than its budget allows:

=====================================  ======  ==============================================================
Figure                                 Bar     Reason
=====================================  ======  ==============================================================
Signal nets over 95 ps at SS           1,000   B's slew session takes each of them; release 1.0 had 433, which
                                               gave most of B's 564 disturbed instances
Fast hold endpoints under 10 ps with   none    such an endpoint can't take the hold buffer that B's 10 ps of
  under 20 ps of setup slack at SS             uncertainty needs, since a buffer costs about 20 ps of setup
Setup WNS of the functional mode, SS   +10 ps  B's buffers and slew repair cost setup
=====================================  ======  ==============================================================

The check counts a net at its worst pin, the driver and output ports included, so it reads a few more nets than B's slew session, which reads load pins and output ports (433 against 429 on release 1.0's layout).

Stepping B
----------

Stepping B is stepping A's routed layout with 10 ps of hold uncertainty and a 110 ps signal slew limit, and the same logic, floorplan, pins and clock tree. Its constraints are A's, read with ``eco/wde_b.sdc``, which changes only those two values. ``make eco-b`` copies A's final database as B's start and runs five sessions on it, one mode and corner set a session:

===========  ===========================================================================================
Session      Change
===========  ===========================================================================================
slew         nets over 95 ps at the slow corner on A's wires: the driver takes a faster threshold flavour of its own cell (same layout, wires kept) where that reaches 100 ps, else it is sized up in its own family, or the resizer buffers the nets still over 100 ps; every net that is routed again is mended to 85 ps on A's wires, and then to 80 ps on its new global route, by sizing its driver or by a buffer halfway to its far loads
hold, func   endpoints under 5 ps at either corner get a ``BUFx2`` in front of the pin, one at a time, to 5 ps
hold, shift  the same at the slow corner, then at the fast corner, which routes every change
swap         on the routed layout, extracted in a session of its own: the driver of each net over 105 ps at any corner takes a faster threshold flavour of its own cell, while func hold stays at 2 ps or at its slack before; nothing is routed again
===========  ===========================================================================================

Untouched cells are locked around legalization, so only new and resized cells move, and only the nets whose pins changed or moved lose their wires. No net is routed globally afresh: each keeps the guide of A's route, or of the incremental global route of the B session that changed it, and the detailed router, which sweeps the whole die, redraws the nets inside their guides (a global route of every net ahead of it moved 75,086 of 105,349 nets off their lengths in run signoff-7, and one that A had carried on M6 and M7 came back on M2 to M4). A net that the ECO leaves alone thus keeps its layers, but its slew can rise with its rerouted neighbours (the port ``a_ready`` from 95.1 to 110.35 ps in run signoff-5), and a rerouted net rose by up to 32 ps (run signoff-6, where 1,229 nets were routed again), so every net over 95 ps is touched and mended to 85 ps. A flavour swap changes only the cell's implant layers, not its outline or pins, so a net mended that way keeps its wires and its slew is the one read; sizing and buffers, which move pins, are kept for the nets that no flavour brings to 100 ps. The swaps are made before the incremental global route starts, since that router takes the wires off every net on a cell that changes while it runs, a flavour swap too: in run signoff-8, where it ran from the start of the session, 1,165 nets went to B's route, against the 205 that the session counted, and a net that a swap had brought under 95 ps on A's wires was routed afresh and judged nowhere before the swap session. A net that is routed again is judged on its new global route (its guides, with the platform's layer RC), not on A's wires or, for a new net, on no wire: in run signoff-8 the slew session read ``net12545`` at 83.5 ps and the resizer's new nets at 8.7 to 25 ps, which read 114.4 ps and up to 117.8 ps routed, and on their guides 91.1 ps and 93.8 ps. Routed nets of that run read 1.02 to 1.29 times their guides' value, so the slew session holds a rerouted net to 80 ps on its guides; a driver that no size of its family brings there, or one already sized for it, gets a buffer halfway to the far half of its loads, and the session reads the nets again after each incremental global route, for at most five rounds. The swap session after the route reads the routed wires themselves, and mends by flavour what the new routes left over 105 ps. It judges hold in the func mode only, at the three corners loaded together; the shift mode's hold is left to sign-off. A hold buffer goes only in front of an endpoint with at least 20 ps of setup slack. The 4% budget (4,206 of A's 105,170 instances) was planned as about 300 hold buffers and 300 resized or added cells for slew, with no neighbour moved. ``make eco-b-check`` counts every added, resized, moved or removed instance against A's start, without fillers, decaps and taps, and every hold buffer of the layout (A's flow and ECO buffers included) against the standard cell area, and holds the macros to their places.

Power feed
----------

Each rail is fed from micro-bump sites on a 50 um grid, the ground columns halfway between the supply columns. A site is modelled as four feed points along one M9 strap of its net under its 16 um pad, although the pad covers two, so the figure errs high. This is an assumption until the chip's bump map is known. The points are generated from the floorplan database into ``signoff/wde.power.toml`` (``make feed-points``). Static IR drop is analyzed at the slow corner with the macro powers of the limits file, against 2% a rail.

The supply grid is given below. Each strap layer carries a VDD and a VSS strap a pitch, and the rails alternate at the row edges.

======  ==========  ==========  ========================================================
Layer   Width (um)  Pitch (um)  Use
======  ==========  ==========  ========================================================
M1, M2  0.018       0.54        rails along the cell rows
M5      0.12        5.4         straps across the rows, joined to the rails
M5      0.12        1.08        over every macro, joined to its M4 supply pins and to M6
M6      0.288       5.4         straps
M7      0.544       5.4         straps
M8, M9  2.0         8.0         mesh under the bumps, carrying only power
======  ==========  ==========  ========================================================

The grid is drawn in the floorplan stage (``flow/pdn.tcl``). The first routed pass had a lighter one (M7 at 10.8 um, M8 and M9 of 1.6 um at 16 um, no macro straps) and read 3.5% of drop on it, worst at the 64x21 table macros, which one or two 0.12 um M5 straps fed. M8 and M9 stay at 2.0 um, the widest wire that the kit's deck allows on them (M8.W.5, M9.W.5), so the mesh is made denser instead. The layout routed with this grid reads 1.51% on VDD and 1.52% on VSS at 97.3 mW (run signoff-4).

RTL freeze
----------

The RTL is frozen from the first full pass on, with the outline above. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.


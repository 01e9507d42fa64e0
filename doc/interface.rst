Parnassus-WDE interface
=======================

Every port is registered next to its pins. The data ports use valid/ready handshakes: a transfer happens in a ``core_clk`` cycle in which both are high. A valid signal, once high, holds with its data until the transfer. No port takes a transfer while the logic behind it is in reset.

Ports
-----

=====================  =====  =======  ==========  ===================================================
Port                   Dir    Width    Clock       Function
=====================  =====  =======  ==========  ===================================================
``w_valid``            in     1        core_clk    weight beat valid
``w_ready``            out    1        core_clk    weight beat taken
``w_data``             in     128      core_clk    weight stream beat (records, see the specification)
``a_valid``            in     1        core_clk    activation beat valid
``a_ready``            out    1        core_clk    activation beat taken
``a_data``             in     128      core_clk    eight BF16 activations, column ``8j + n`` in bits ``16n+15:16n``
``r_valid``            out    1        core_clk    row result valid
``r_ready``            in     1        core_clk    row result taken
``r_data``             out    32       core_clk    FP32 row result
``ring_in_valid``      in     1        ring_clk    ring byte valid
``ring_in_data``       in     8        ring_clk    ring byte
``ring_out_valid``     out    1        ring_clk    ring byte valid, to the next tile
``ring_out_data``      out    8        ring_clk    ring byte, to the next tile
``scan_en``            in     1        both        scan shift enable
``scan_mode``          in     1        static      test mode, bypasses the reset synchronizers
``scan_in``            in     16       both        scan chain inputs
``scan_out``           out    16       both        scan chain outputs, low while ``scan_en`` is low
``core_clk``           in     1                    core clock, 1.0 GHz
``core_rst_n``         in     1        async       core reset, active low
``ring_clk``           in     1                    ring clock, 100 MHz
``ring_rst_n``         in     1        async       ring reset, active low
=====================  =====  =======  ==========  ===================================================

Port timing budgets (input and output delay against the mean clock arrival at the port registers): weight 0.40 ns, activation 0.45 ns, result 0.50 ns, ring 4.0 ns, and 4.0 ns for every port in scan shift. The ready signal of an interface takes that interface's figure. Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

Weight port
-----------

``w_ready`` is low during a core reset, while ``enable`` is 0, while ``table_rejected`` or ``record_error`` is set, and while the block cannot take the next beat. It may fall in any cycle. Beats already taken are processed whatever ``enable`` does, and ``enable`` = 0 only stops new transfers on the weight and activation ports. The stream is taken in record order only, so a source that stops in mid-record resumes at the next beat. A table record takes 18 cycles at the port, which stops while the table is checked. Its four exponent beats are parked in the staging macro that the next block will use, and the lane tables are written from there once the previous row's last code has passed its table read. Blocks of the new tensor may be taken meanwhile, and they advance only after the write.

Activation port
---------------

A load is ``ACT_BEATS`` beats, beat ``j`` holding activation word ``j``. ``a_ready`` is high only while ``enable`` is 1 and the store is empty or a load is in progress, so a load offered during a row waits until the row that carries ``last_use`` has finished its reads. A load offered while the store holds a vector that no row has released waits the same way. The vector then serves every row up to and including the next one whose first header has ``last_use`` set. A row advances only once its vector is complete, so rows taken during a load wait for its last beat, also while ``enable`` is 0.

Result port
-----------

One result leaves for each row, in row order, through a four-entry FIFO. ``r_ready`` may stay low for any time. When the FIFO and the reducer hold four rows, the next row does not start, and the weight stream stops behind it without loss. A row that has started always completes, so its result appears even when the stream stops after the row's last beat, with ``r_valid`` rising at most 123 cycles after that beat's transfer while ``r_ready`` is high (134 with seven lanes, 146 with six).

Register ring
-------------

The ring is a chain of tiles, each passing bytes from ``ring_in`` to ``ring_out`` with one ``ring_clk`` cycle of delay. A frame is six bytes on consecutive cycles with ``ring_in_valid`` high. A cycle with ``ring_in_valid`` low ends a frame, and a partial frame is dropped. Frames may follow each other without a gap. After a ring reset the tile ignores the incoming bytes, and forwards none, until the first cycle with ``ring_in_valid`` low, so the rest of a frame cut by the reset is never taken as a frame.

======  ==================================================================================
Byte    Content
======  ==================================================================================
0       hop count: the frame is for the tile that receives it with a hop count of 0
1       bit 7 write, bit 6 done, bits 5:3 zero, bits 2:0 register address
2 to 5  data, least significant byte first
======  ==================================================================================

Every tile forwards the frame with the hop count decremented by one (modulo 256). A tile that receives a frame with hop count 0 and the done bit clear takes it: for a write it writes the register and sets the done bit, and for a read it replaces the data bytes with the register's value and sets the done bit. Frames with the done bit set, or with another hop count, pass through unchanged apart from the hop count. A frame to a missing register address is marked done, and a read returns 0.

Registers
---------

=======  ===========  ======  ===========  ===============================================================
Address  Name         Access  Reset        Fields
=======  ===========  ======  ===========  ===============================================================
0        ``ID``       RO      0x57444508   bits 31:8 0x574445, bits 7:0 ``LANES``
1        ``CTRL``     RW      0x04000800   bit 0 ``enable``; bits 11:8 ``ROW_BLOCKS`` (1 to 8); bits 26:16 ``ACT_BEATS`` (1 to 1,024)
2        ``STATUS``   RO/W1C  0            flags (W1C): bit 0 ``table_rejected``, bit 1 ``record_error``, bit 2 ``decode_error``, bit 3 ``chunk_overrun``; state (RO): bit 8 ``tables_valid``, bit 9 ``vector_loaded``, bit 10 ``row_active``
3        ``ROWS``     RO      0            rows whose result has left the result port, modulo 2^32
4        ``BLOCKS``   RO      0            block records whose header ingress has parsed (a block refused as a record error is not counted), modulo 2^32
5 to 7   (none)       RO      0
=======  ===========  ======  ===========  ===============================================================

``ROW_BLOCKS`` and ``ACT_BEATS`` are read by the core at the start of each row and each load, so changing them during a row or a load takes effect at the next one. A row starts when ingress parses its first header, and a load when the port takes its first beat. A value of 0 in either field, or a ``ROW_BLOCKS`` above 8, or an ``ACT_BEATS`` above 1,024, is taken as the field's largest legal value (8 or 1,024), but a read of ``CTRL`` returns the fields as written, and 0 in the bits outside them. A row must not read words past the loaded ``ACT_BEATS``; those activations are unspecified.

In ``STATUS``, ``tables_valid`` is set while the lane tables hold a written table, ``vector_loaded`` while the store holds a whole vector that no row has released, and ``row_active`` while a row is in ingress or the lanes, from the parse of its first header until its partial sums leave the lanes. Writing 1 to a flag bit of ``STATUS`` clears it. A flag that the core sets in the same cycle as the clear arrives stays set. Counters and flags are read as the latest snapshot from the core, at most 100 ns old. After a ring reset, ``STATUS``, ``ROWS`` and ``BLOCKS`` read their reset values until the first snapshot arrives, which takes at most one mailbox round trip. A ring reset also returns the core's copy of ``CTRL`` to its reset value, so a source that uses a ``ROW_BLOCKS`` below 8 or an ``ACT_BEATS`` below 1,024 starts no row or load from the fall of ``ring_rst_n`` until it has written ``CTRL`` again.

Ordering at shared resources
----------------------------

=================================================  =======================================================================
Requests that meet                                 Outcome
=================================================  =======================================================================
ingress write and refill read on one ring          the refill read goes first; the word waits in the tail buffer
table record and decoding                          the table waits until the previous row's last code has read its table
table record inside a row                          rejected as ``record_error``
activation load and rows                           a load waits until the store is released by a ``last_use`` row
two loads                                          one vector at a time, whole, in arrival order
ring write to ``STATUS`` and a core flag update    the flag stays set
ring write to ``CTRL`` during a row or load        takes effect at the next row or load
result backpressure                                rows stop starting once four results are outstanding; nothing is lost
=================================================  =======================================================================

Parnassus-WDE integration notes
===============================

``wde`` is one flat hard block of 288.32 x 145.8 um with 22 SRAM macros, delivered in two steppings on the same floorplan, pins and clock tree. Stepping A is the design as routed. Stepping B is a hold and slew ECO on A's routed layout, with the same logic, that meets 10 ps of hold uncertainty and 110 ps of signal slew. A top that budgets its own hold and slew as stepping B does takes B's views, and either stepping drops into the same place.

Clocks and resets
-----------------

=============  ==========  ==================================================================================
Port           Period      Notes
=============  ==========  ==================================================================================
``core_clk``   1.0 ns      every unit but the ring node, 10 ns in scan shift
``ring_clk``   10 ns       ring node and its registers, asynchronous to ``core_clk``
=============  ==========  ==================================================================================

Both clocks enter at the south edge and are buffered inside the block, so the views carry the insertion delay. The port budgets below are taken against the mean clock arrival at the port registers, which the Liberty views give as the clock-to-output and setup arcs. ``ring_clk`` may stop while the core runs. The core then keeps its copy of ``CTRL``, and the first read after the clock restarts can return the status from before the stop.

==================  ====================================================================================
Reset               Minimum length
==================  ====================================================================================
``core_rst_n``      16 ``core_clk`` cycles alone
``ring_rst_n``      4 ``ring_clk`` cycles alone
both at power-up    the core reset 48 ``core_clk`` cycles, the ring reset 4 ``ring_clk`` cycles, released in either order
==================  ====================================================================================

Each reset is synchronized inside the block by three flip-flops on both edges, so either may be asserted and released asynchronously. A ring reset alone also resets the core's copy of ``CTRL``, and the registers section of the interface document gives when the source must write it again. ``scan_mode`` bypasses both synchronizers and must be held low in the functional mode.

Port budgets
------------

Each budget is the input or output delay that the block leaves to the top, against the mean clock arrival at the port registers. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF in the block's constraints. The table gives the worst slack of the paths from and to each interface's ports, setup at the slow corner and hold at the fast one, over both modes (``make port-slack``), on the final layouts of run signoff-12, where both steppings signed off.

=============  ==========  =====================  =====================
Interface      Budget      A setup / hold (ps)    B setup / hold (ps)
=============  ==========  =====================  =====================
weight         0.40 ns     +80.1 / +13.5          +80.4 / +8.5
activation     0.45 ns     +32.1 / +12.8          +32.3 / +7.8
result         0.50 ns     +45.7 / +14.9          +40.3 / +9.9
ring           4.0 ns      +829.9 / +19.2         +829.9 / +14.2
scan shift     4.0 ns      +5,685.2 / +5.1        +5,693.5 / +5.5
=============  ==========  =====================  =====================

``w_ready``, ``a_ready`` and ``r_valid`` are each their register ANDed with the inverted synchronized core reset, so the output paths start at the last flip-flop of the core reset synchronizer. The weight interface's worst setup path is that path to ``w_ready``.

The budget's reference is the clock pin of the port register closest to the mean clock arrival over the corners that are loaded, so a port path's slack depends on them. ``make port-slack`` loads one corner a session, and at the slow corner it took a register whose clock arrives at 327.0 ps on signoff-11's layout, while sign-off, which loads all three corners, took ``g_lane[5].u_lane.buffer_word[74]`` at 315.3 ps. B's path from ``r_ready`` to the result FIFO then read -7.6 ps here and +3.7 ps in B's sign-off. A's setup session has repaired to +30 ps since, and the table reads every budget met with either reference.

Views
-----

``make views`` writes the views of both steppings, A into ``build/wde/views`` and B into ``build/wde_b/views``.

=========================  ==================================================================================
View                       Source
=========================  ==================================================================================
GDS                        the final layout, with the SRAMs as empty cells (the kit ships no layout for them)
abstract LEF               ``write_abstract_lef`` on the final database
Liberty                    ``write_timing_model`` at the slow (SS), typical (TT) and fast (FF) corners, one corner a session, from the functional constraints without ``set_driving_cell``
netlist                    the final netlist without fillers, decaps and taps
SPEF                       one file a corner; the kit has one set of extraction rules, so the three hold the same extraction
SDC                        the ``func`` and ``shift`` constraints as sign-off reads them, B's with its two changed values
pin order                  ``doc/pin_order.csv`` (``make pin-order``), from A's floorplan and kept by B
=========================  ==================================================================================

A Liberty view written with several corners loaded takes the slow clock-to-output times at the fast corner, which hides hold misses at the top, so each corner is written in a session of its own. The timing models leave out the port driving cells, because the clock port's driver would otherwise be counted into every arc.

Power
-----

Static IR drop is budgeted at 2% of the supply on each rail at the slow corner. The block's own share is measured from feed points on its M9 straps, four points per micro-bump pad on a 50 um bump grid with the ground columns halfway between the supply columns (``signoff/wde.power.toml``). This feed is an assumption until the chip's bump map is known. Stepping A reads 1.42% on VDD and 1.43% on VSS at 93.5 mW (run signoff-6; 1.51% and 1.52% at 97.3 mW in signoff-4), which leaves the top about 0.5% for the drop above the bumps.

Steppings
---------

=================================  ==========================  ==========================
Item                               Stepping A                  Stepping B
=================================  ==========================  ==========================
hold uncertainty                   5 ps                        10 ps
signal slew limit                  160 ps                      110 ps
clock slew limit                   80 ps                       80 ps
floorplan, pins, clock tree        as routed                   A's, unchanged
logic                              as synthesized              A's, proved equal
=================================  ==========================  ==========================

Estimates
---------

The SRAM macros have typical views only. Their timing at the slow and fast corners is the typical view with a 10% derate each way, and their power in the drop analysis is the figure of the limits file (2.0 mW for each 256x128, 1.2 mW for each 256x64, 0.8 mW for each 256x32 and 0.3 mW for each 64x21). Power and IR drop therefore rest on stated figures for 22 of the block's loads, and the SRAMs' GDS cells are empty.

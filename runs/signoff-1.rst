signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/wde.toml`` (signoff 1.6d, ``-j 10``, 39 minutes) on the routed layout of run route-1, commit 7f3fb76, before the ECO stage existed. ``signoff/pending`` still held the rows written before routing, so every check that passed reported its row as stale. Apart from those rows the run found three misses:

::

  OPEN  slack        32 of 36 items passed
        fail hold/func/FF: -0.000618 ns, u_act_store.write_data[47]$_DFF_P_/QN to u_act_store.u_bank[0].u_macro/wd_in[47]; 3 of 23473 endpoints miss
        fail hold/shift/SS: -0.087844 ns, ring_rst_n to u_ring_reset.stages[0]$_DFF_P_/D; 11 of 23491 endpoints miss
        fail hold/shift/FF: -0.052959 ns, ring_rst_n to u_ring_reset.stages[0]$_DFF_P_/D; 15 of 23491 endpoints miss
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.4795 % (at most 2), 21.9 mV at g_lane[3].u_lane.u_table.u_macro (155.845, 80.4)
        fail drop/VSS: 3.5286 % (at most 2), 22.2 mV at g_lane[1].u_lane.u_table.u_macro (125.125, 80.4)
  OPEN  record       runs/signoff.csv has no row for wde
  figures: power_mw=97.274 setup_slack_ns=0.006221 hold_slack_ns=-0.087844 cell_area_um2=13125 wire_length_um=6.1535e+05

Every other check passed on this layout: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained and exceptions, with lock, design, bench, coverage and mutants. The rtl check proved all but 6 of 34,829 compare points (``u_ingress.words_left``, 20,000 random cycles). The drc check ran the flow's deck on 87 of the 435 windows of the die.

**Hold.** The functional misses are macro inputs of activation bank 0, whose clock tap arrives 40 ps after its target (run cts-1), and they miss by under 1 ps after extraction, where global-route parasitics had shown +7.8 ps. The shift-mode misses are the scan inputs and the reset pins: in shift the ports have no input delay and meet a clock tree of about 300 ps, and the flow had repaired hold in the functional mode only. The ECO stage (run eco-1) puts buffers in front of every endpoint within 5 ps of failure in either mode.

**IR drop.** The drop is worst at the 64x21 table macros in the middle of the die. Cells beside them see about 2.1%, so the mesh between the bump rows is already over the limit there, and the macros add 1.4 points, because each 5.51 um wide macro is crossed by one or two 0.12 um M5 straps, the only path into its M4 supply pins. The power is 97 mW at the slow corner, over twice the plan's 42 mW at the typical one. The grid is built in the floorplan stage, so a stronger one reruns every stage. It stays open in ``signoff/pending``.

The own checks ran on this layout's netlist and database too: scan shift PASS (16 chains, 11,190 flip-flops, lengths 168 to 735), four-state PASS, clock slew PASS (worst 58.2 ps at the slow corner, 17,118 pins in each of the six corner and mode sessions), cell mix PASS (SLVT 0.86% of 105,034 cells, utilization 58.81%).

signoff-2: the whole sign-off run after the ECO stage
=====================================================

``signoff run signoff/wde.toml -j 12 --record`` (signoff 1.6d) on the layout of run eco-1, commit 39549d8, with ``signoff/pending`` holding only the IR-drop and floorplan rows. It wrote ``runs/signoff.csv``.

::

  SIGNOFF FAIL wde (not signed off): 26 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: cell_area_um2=13129 wire_length_um=6.1539e+05 power_mw=97.276 setup_slack_ns=0.006273 hold_slack_ns=-0.059626

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals. Antenna has nothing to judge (ASAP7 has no antenna rules), and record wrote its first figures. The slack check fails rather than standing open because its pending row was written after the run had started.

The functional-mode hold misses of signoff-1 and the shift-mode misses at the two reset pins are closed. What remains of hold is in the shift mode, at the heads of five chains whose first flip-flop lies in a gated lane, so its clock arrives after the mean arrival that sets the scan ports' budget:

::

  fail hold/shift/SS: -0.059626 ns (at least 0), scan_in[2] to g_lane[1].u_lane.u_mac.operand_activation[0]$_DFF_P_/SI; 8 of 23491 endpoints miss, by 0.293 ns in all
  fail hold/shift/TT: -0.045398 ns (at least 0), scan_in[2] to g_lane[1].u_lane.u_mac.operand_activation[0]$_DFF_P_/SI; 8 of 23491 endpoints miss, by 0.2127 ns in all
  fail hold/shift/FF: -0.038508 ns (at least 0), scan_in[2] to g_lane[1].u_lane.u_mac.operand_activation[0]$_DFF_P_/SI; 9 of 23491 endpoints miss, by 0.1779 ns in all

The eco stage's shift session read these endpoints with more than 5 ps of slack (run eco-1), so the fix needs the flow's shift timing to agree with sign-off's first. The IR drop is unchanged from signoff-1 (3.48% on VDD, 3.53% on VSS). Both rows now stand in ``signoff/pending``.

The own checks on the same layout (``make scan-shift four-state cell-mix clock-slew guard-bands``) all pass, and each bad-input run is rejected (``runs/reports/*_eco-1.txt``, ``bad_inputs_eco-1.txt``):

=============  ======  ==========================================================================
Check          Result  Figure
=============  ======  ==========================================================================
scan shift     PASS    16 chains, 11,190 flip-flops, lengths 168 to 735, 799 cycles, 210 s
four-state     PASS    5 control outputs known in 2 reset orders
clock slew     PASS    17,118 pins in each of six sessions, worst 58.2 ps (slow), 0 over 80 ps
cell mix       PASS    SLVT 0.86% of 105,093 cells, utilization 58.83%
guard bands    done    fast: 2 hold endpoints within 5 ps; slow: 64 signal nets over 110 ps
=============  ======  ==========================================================================

signoff-4: one make signoff from a clean checkout
=================================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in a fresh checkout of commit abc2b77 with an empty build folder rebuilt the design from synthesis to GDS with the second supply grid and ran the whole sign-off and the own checks. The whole run took 5 hours 43 minutes: synthesis 229 s, floorplan 139 s, placement 29 minutes, clock tree 22 minutes, route 2 hours 43 minutes, ECO 85 minutes, final stage 224 s, GDS 19 s and the sign-off with the own checks 33 minutes. Synthesis, floorplan, placement and the clock tree repeated the figures of place-4 and cts-1, and the later stages are recorded in ``route-2.rst`` and ``eco-3.rst``.

::

  SIGNOFF FAIL wde (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  FAIL  ir           2 of 3 items passed, 1152 s
          fail pending/*: nothing fails under the pending row wde:ir: remove the row
  figures: cell_area_um2=13132.3 wire_length_um=617192 power_mw=97.3128 setup_slack_ns=0.009748 hold_slack_ns=0.004009
  make signoff: failed: signoff

Every check passed but ``ir``, which failed only on its pending row: the drop now reads 1.51% on VDD (9.54 mV) and 1.52% on VSS (9.56 mV) against 2%, as in the grid trials, and the tool asks for a row with nothing under it to be removed. The ``lock`` check was not applicable there, since the fresh checkout did not sit beside the locked limits. Commit d4f9205 removes the row, and ``signoff run signoff/wde.toml -j 5 --record`` from a checkout of that commit, beside the locked limits, judged the same build folder again (47 minutes):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 520 s
  PASS  ir           2 of 2 items passed, 1672 s
  SIGNOFF PASS wde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stepping A is signed off on this layout. The figures it wrote to ``runs/signoff.csv`` equal those of the first run. Reports: ``runs/reports/signoff-4.txt`` (the first run) and ``runs/reports/signoff-4b.txt`` (the second).

=============  ======  ===========================================================================
Own check      Result  Figure
=============  ======  ===========================================================================
scan shift     PASS    16 chains, 11,190 flip-flops, lengths 168 to 735, 799 cycles, 186 s
four-state     PASS    5 control outputs known in 2 reset orders, 61 s
clock slew     PASS    17,118 pins in each of six sessions, worst 54.6 ps (slow), 0 over 80 ps
cell mix       PASS    SLVT 0.91% of 105,148 cells, utilization 58.83%, hold buffers 2.14% of cell area
guard bands    done    fast: 5 hold endpoints within 5 ps, 192 from 5 to 10 ps; slow: 67 signal nets over 110 ps
=============  ======  ===========================================================================

Each own check's run on a broken copy was rejected (``runs/reports/bad_inputs_eco-3.txt``).

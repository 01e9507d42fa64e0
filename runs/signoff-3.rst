signoff-3: the whole sign-off run after the corrected ECO stage
===============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=10`` on the layout of run eco-2, from commit d3e1a6b with the slack row taken out of ``signoff/pending``. It ran ``signoff run signoff/wde.toml -j 10 --record`` (signoff 1.6d, 42 minutes) and, beside it, the own checks. It rewrote ``runs/signoff.csv``.

::

  SIGNOFF OPEN wde (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=13131 wire_length_um=6.1541e+05 power_mw=97.276 period_ns=1 setup_slack_ns=0.006286 hold_slack_ns=0.003038 timed_endpoints=47074 ...
  make signoff: every step passed

Every check passes except ``ir``, which stands open under its pending row. The slack check passes all 36 items, with the shift-mode hold misses of signoff-2 closed: worst hold +3.0 ps (functional and shift, fast corner), +5.2 ps at the slow corner in the shift mode, and setup +6.3 ps in both modes. The static drop is that of the first grid (3.4795% on VDD, 3.5286% on VSS, 97.3 mW), since eco-2 was routed before the new grid went into the floorplan (``runs/grid-trials.rst``). Report: ``runs/reports/signoff-3.txt``.

=============  ======  ==========================================================================
Own check      Result  Figure
=============  ======  ==========================================================================
scan shift     PASS    16 chains, 11,190 flip-flops, lengths 168 to 735, 799 cycles, 219 s
four-state     PASS    5 control outputs known in 2 reset orders, 64 s
clock slew     PASS    17,118 pins in each of six sessions, worst 58.2 ps (slow), 0 over 80 ps
cell mix       PASS    SLVT 0.86% of 105,119 cells, utilization 58.83%, hold buffers 2.13% of cell area
guard bands    done    fast: 2 hold endpoints within 5 ps, 220 from 5 to 10 ps; slow: 63 signal nets over 110 ps
=============  ======  ==========================================================================

Each own check's run on a broken copy was rejected (``runs/reports/bad_inputs_eco-2.txt``).

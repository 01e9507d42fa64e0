guard-bands: what stepping A leaves for stepping B
==================================================

``flow/guard_bands.tcl`` measured the routed layout of run route-1 (commit 4f1b292, ``build/wde/final.odb`` with its extracted parasitics), in the functional mode, at the slow and fast corners in a session each. Stepping B raises the hold uncertainty from 5 to 10 ps and lowers the signal slew limit from 160 to 110 ps. The flow of A repairs hold to 10 ps past its constraint and signal slew to about 99 ps, on global-route parasitics.

::

  guard_bands DONE func slow: hold endpoints 23517, 0 within 5 ps, 0 negative, worst 6.0 ps; signal nets 64 over 110 ps, 0 over 160 ps
  guard_bands DONE func fast: hold endpoints 23517, 40 within 5 ps, 3 negative, worst -0.6 ps; signal nets 0 over 110 ps, 0 over 160 ps

============================================  =====  =====
Count                                         Slow   Fast
============================================  =====  =====
hold endpoints below 0 ps                     0      3
hold endpoints from 0 to 5 ps                 0      40
hold endpoints from 5 to 10 ps                2      197
signal nets over 110 ps                       64     0
signal nets over 160 ps                       0      0
============================================  =====  =====

All 43 endpoints under 5 ps at the fast corner are inputs of activation bank 0 (38 macro inputs) and operand registers of lane 7 (5). The ECO stage of A (run eco-1) buffers every one of them, so B starts from the 197 endpoints between 5 and 10 ps and the 64 nets over 110 ps (worst 140.6 ps, single-load drivers and a few buffers with up to 17 loads). That is about 260 changed instances, well inside B's 4% of about 105,000 (4,200), and the hold buffers of A take 2.13% of the cell area against B's 10%.

Extraction moved hold slack by up to 8 ps against global-route parasitics, so the 10 ps hold guard band of A was just enough, and its 99 ps slew target left 64 nets above 110 ps after extraction.

The same measurement on the layout after the ECO stage (run eco-1, the database that stepping B will start from):

::

  guard_bands DONE func slow: hold endpoints 23517, 0 within 5 ps, 0 negative, worst 5.2 ps; signal nets 64 over 110 ps, 0 over 160 ps
  guard_bands DONE func fast: hold endpoints 23517, 2 within 5 ps, 0 negative, worst 3.5 ps; signal nets 0 over 110 ps, 0 over 160 ps

At the fast corner 2 endpoints lie within 5 ps and 218 between 5 and 10 ps, and at the slow corner 64 signal nets are over 110 ps. The shift mode is not measured by this script.

The layout of run eco-2 replaces that of eco-1 as stepping B's start:

::

  guard_bands DONE func slow: hold endpoints 23517, 0 within 5 ps, 0 negative, worst 5.2 ps; signal nets 63 over 110 ps, 0 over 160 ps
  guard_bands DONE func fast: hold endpoints 23517, 2 within 5 ps, 0 negative, worst 3.0 ps; signal nets 0 over 110 ps, 0 over 160 ps

At the fast corner 2 endpoints lie within 5 ps and 220 between 5 and 10 ps, and at the slow corner 63 signal nets are over 110 ps. The shift-mode hold of this layout passes sign-off at every corner (run signoff-3), with 5.2 ps at the slow corner and 3.0 ps at the fast one. Reports: ``runs/reports/guard_bands_*``.

The layout of run eco-3, routed from a clean checkout with the second supply grid and signed off in run signoff-4, replaces that of eco-2 as stepping B's start:

::

  guard_bands DONE func slow: hold endpoints 23517, 0 within 5 ps, 0 negative, worst 10.1 ps; signal nets 67 over 110 ps, 0 over 160 ps
  guard_bands DONE func fast: hold endpoints 23517, 5 within 5 ps, 0 negative, worst 4.0 ps; signal nets 3 over 110 ps, 0 over 160 ps

At the fast corner 5 endpoints lie within 5 ps (2 macro inputs of activation bank 0 and 3 scan inputs) and 192 between 5 and 10 ps. Signal nets over 110 ps number 67 at the slow corner and 3 at the fast one.

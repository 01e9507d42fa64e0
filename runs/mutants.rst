mutants: the five survivors
===========================

``signoff run signoff/wde.toml --only lock,design,bench,coverage,mutants`` passes its bars with 26 of 30 mutants caught over all modules and 19 of 20 in control logic (commit 7f3fb76 with the 48-cycle power-up reset in the bench):

::

  PASS  mutants      2 of 2 items passed, 854 s
        note: survivor 4, 7, 13, 16 (all) and 103 (control)
        note: control: set aside by rule, without proof, and redrawn: 94, 104

The tool's proofs for the five survivors ran out of time, so they stay in the report. Each was traced by a scratch copy of the bench that prints every output port at every core and ring clock edge in all twelve runs, once on the design and once with the mutant. Survivors 4, 103, 7 and 13 gave traces identical to the design's. Survivor 16 changed one byte.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Survivor
     - Mutation
     - Why no test of the specification catches it
   * - 4, 103
     - ``u_sequencer.columns`` loaded always, or on the inverse of ``advance_next``
     - At eight lanes every block ends on a multiple of eight columns, so ``columns_after`` is 8 in every reachable state, as is the reset value.
   * - 7
     - bit 15 of the control mailbox's reset word inverted
     - The bit is ``ACT_BEATS`` bit 10, and an ``ACT_BEATS`` of 0 is taken as 1,024. The reset word has ``enable`` at 0 either way.
   * - 13
     - lane 0 clock gate with its test enable stuck at 1
     - Every lane register that holds across idle cycles is written only under a term of the gate's enable, and both lane macros have their chip enable low while the gate is closed. The gate forced on costs power only.
   * - 16
     - status toggle synchronizer's first stage reset to 1
     - After a ring reset the node takes the status one ring cycle early. A ``ROWS`` read in the first possible cycle returned 3 where the design returns 0. Both are allowed: the reset value before the first snapshot, or a snapshot at most 100 ns old.

The trace for survivor 16 also showed that the interface document did not say what a counter reads before the first snapshot after a ring reset. It now says that ``STATUS``, ``ROWS`` and ``BLOCKS`` read their reset values until then. No test or RTL changed.

# Parnassus-WDE

Parnassus-WDE is the weight-decompression GEMV front end of an LLM decode accelerator tile. It takes a BF16 weight stream whose exponents are coded with a per-tensor canonical Huffman code, decodes eight weights a cycle in eight lanes, multiplies them against a stored activation vector of up to 8,192 BF16 values, and returns one FP32 dot product per matrix row. It is one flat block, `wde`, in ASAP7 at 1.0 GHz, with 22 SRAM macros.

![placed layout](runs/layout.png)

The placed design of run place-4 (`make picture`): macros in blue, cells in black, soft blockages at the channel mouths in yellow.

Stepping A is not signed off. The full-size RTL with all 22 macros passes its bench, mutants and coverage, and the design is placed on its floorplan at 1.0 GHz (run place-4). Clock tree, routing, GDS and the whole `signoff` run are still open, and stepping B has not started. Every open item stands in `signoff/pending`. The figures below come from commit c72c399 and the runs named in `runs/runs.rst`.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | placed setup WNS -3.0 ps, TNS -16.7 ps (ideal clocks) | place-4 |
| Row time | at most 1,040 cycles an 8,192-column row | 1,024 | `signoff --only bench`, run `case=workload` |
| Stream density of the workload | 14.5 to 15 bits a weight | 14.681 | `signoff --only bench`, run `case=workload` |
| Lanes | 6 to 8, one weight a lane a cycle | 8 | `runs/lanes.txt` |
| Cells | about 50,000 (estimate), ceiling 100,000 | 93,483 synthesized, 96,661 placed | place-4 |
| Starting utilization | 56% | 56.5% of the 40,178 um2 core | place-4, `make check-floorplan` |
| Outline | about 2:1 | core 284 x 141.48 um | place-4 |
| SLVT share | at most 28% of cells | 0.1% (50 cells) | place-4 |
| Max transition | 160 ps signal, 80 ps clock | signal: 4 scan-input nets over, worst 244.6 ps; clock: no tree yet | place-4 |
| Hold uncertainty | 5 ps (A), 10 ps (B) | in the SDC; hold not measured before the tree | |
| Port budgets | weight 400 ps, activation 450, result 500, ring 4,000 | in the SDC; `signoff --early` passes sdc and constrained | place-4 |
| Static IR drop | 2% per rail | not measured yet | |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.1% of branches | `signoff --only coverage` |
| Stepping B hold buffers, disturbed instances | under 10% of cell area, at most 4% | not started | |

## Documents

| Document | Content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | stream format, decode, arithmetic, pipeline, rates, resets, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, register ring, registers, ordering at shared resources |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and their tests |
| [runs/](runs/) | the runs table and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `wde` |
| `tb/` | self-checking testbench `wde_tb`, twelve runs |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench inputs and expected results written by the model |
| `tests/fp_units/` | FP32 adder and BF16 multiplier against a bit-exact Python model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits and the list of open items |

## Tools

The project needs the `signoff` command installed on the machine (`signoff help`), which is the project's sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` counts as signed off.

## Use

| Command | Result |
| --- | --- |
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, the model's tests, the FP unit check, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | one stage each, into `build/wde/` |
| `make synth-count` | synthesis at 6, 7 and 8 lanes, counts in `runs/lanes.txt` |
| `python3 model/make_cases.py` | rewrites `tests/cases/` |

Each stage reruns only when the content of its inputs changes. Floorplan and placement run on 6 threads and the later stages on 8, fixed in the Makefile, so a run repeats exactly. `THREADS` (default 4) sets the other stages and the sign-off run.

The design is one flat level, so flat timing across a hierarchy and the `levels` check have nothing to judge.

Known weaknesses: the lanes are not fenced, so up to 73% of the cells of rings 3, 5 and 7 lie behind them; `lane_ready` is combinational on registered state and feeds the advance decision across the core, closed by the flow's setup repair rather than in the RTL; CI takes about 50 minutes, mostly timing-driven placement.

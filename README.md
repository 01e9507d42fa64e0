# Parnassus-WDE

Parnassus-WDE is the weight-decompression GEMV front end of an LLM decode accelerator tile. It takes a BF16 weight stream whose exponents are coded with a per-tensor canonical Huffman code, decodes eight weights a cycle in eight lanes, multiplies them against a stored activation vector of up to 8,192 BF16 values, and returns one FP32 dot product per matrix row. It is one flat block, `wde`, in ASAP7 at 1.0 GHz, with 22 SRAM macros.

![routed layout](runs/layout.png)

The final layout of stepping A in run signoff-12 (`make picture`), with the standard cells coloured by unit and the macros outlined and named, and without fill, decap and tap cells. Registers take their unit from their names and the other cells from the cells that share their nets, and multiply-reduce includes the MACs of all eight lanes.

Status: release 1.0.1 is commit 5a0cf1c. It lays out the RTL of commit 3444437, which mends two faults at reset and a lane that waited for a word the port had not taken, in both steppings. Run signoff-12 (`runs/signoff-12.rst`) built it: synthesis to A's ECO stage in run signoff-11 (`runs/signoff-11.rst`) from an empty build folder, then A's setup session, A's final stage and stepping B, the hold and slew ECO on A's routed layout. Both steppings sign off under `--record` (SIGNOFF PASS, 28 checks for A and 29 for B; setup +31.5 ps and +36.9 ps, hold +2.5 ps each). Every own check passes and rejects its bad copy except `row_time`, a listed miss of the row time (below), so `make signoff` ends open. No release run against the record was made (`signoff run --release`). The views and port slack of both steppings were written by `make views` and `make port-slack` in that build. Release 1.0 is commit ca78b02 (run signoff-9); B's unroute list `eco/eco_b_hold_unroute.txt` serves its layout only and runs at that commit. The RTL is frozen (see below). The area recovery of release 1.1 waits as the variant `compact` beside it (see Area recovery).

## Targets

| Target | Specification | Stepping A | Stepping B | Run |
| --- | --- | --- | --- | --- |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS +31.5 ps (func), +1,489 ps (shift), TNS 0 | +36.9 ps (func), +1,489 ps (shift), TNS 0 | signoff-12 |
| Hold | 5 ps uncertainty (A), 10 ps (B), at SS and FF | worst +2.5 ps (FF, shift), +3.6 ps (SS) | +2.5 ps (FF, shift), +7.5 ps (SS) | signoff-12 |
| Max transition | 160 ps signal (A), 110 ps (B), 80 ps clock | no signal pin over 160 ps, worst 142.0 ps (FF), 135.8 ps (SS); clock 53.7 ps at worst (`make clock-slew`) | no signal pin over 110 ps, worst 106.9 ps (SS); clock 53.7 ps (`make clock-slew-b`) | signoff-12 |
| Hold buffers (B) | under 10% of cell area | | 2.17% (every hold buffer, A's included) | signoff-12, `flow/eco_b_check.tcl` |
| Disturbed instances (B) | at most 4% of A's instances | | 482 of 103,535 (0.47%) | signoff-12, `flow/eco_b_check.tcl` |
| Row time, workload | at most 1,040 cycles an 8,192-column row | 1,024 | 1,024 (same RTL) | signoff-12, run `+case=workload` |
| Row time, mixed record densities | at most 1,040 cycles for any stream of 15 bits a weight or less on average | missed: 1,092 cycles for rows of four 145-beat and four 95-beat records (15.0 bits a weight), listed in `signoff/pending` | 1,092 (same RTL) | signoff-12, `make row-time` |
| Stream density of the workload | 14.5 to 15 bits a weight | 14.681 | 14.681 (same RTL) | signoff-12, run `+case=workload` |
| Lanes | 6 to 8, one weight a lane a cycle | 8 | 8 | `runs/lanes.txt` (`make synth-count`), since signoff-12 synthesized 8 lanes only |
| Cells | about 50,000 (estimate), ceiling 100,000 | 92,419 synthesized; 103,513 placed (sign-off count) | 103,585 placed | signoff-12 |
| Starting utilization | 56% | 56% of the 40,178 um2 core at placement, 58.7% routed | 58.7% routed | signoff-11 (placement), signoff-12 |
| Outline | about 2:1, fixed at RTL freeze; die at most 42,040 um2 | die 288.32 x 145.8 um (42,037 um2), core 283.99 x 141.48 um | A's (frozen) | signoff-12 |
| SLVT share | at most 28% of cells | 1.12% of 103,513 cells | 1.44% of 103,585 cells (B's final netlist, counted by threshold suffix) | signoff-12, `flow/cell_mix.tcl` (A) |
| Port budgets | weight 400 ps, activation 450, result 500, ring 4,000 | met, worst setup slack +32.1 ps (activation), hold +5.1 ps (scan shift) | met, worst setup slack +32.3 ps (activation), hold +5.5 ps (scan shift) | signoff-12, `make port-slack`, `doc/integration.rst` |
| Static IR drop | 2% per rail | worst rail 1.42% at 93.5 mW; an estimate, since the macros have only the stated powers and typical views | 1.42% at 93.6 mW, the same estimate | signoff-12 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 (survivors in `runs/mutants.rst`) | 26 of 30, 19 of 20 (same RTL) | signoff-12 |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.2% of branches | 98.9%, 98.2% (same RTL) | signoff-12 |

Open items:

- `signoff/pending` lists the row time (`row_time`) and the compact variant's two rows (see Area recovery). A record of `B` header and exponent beats takes `max(128, B + 64)` cycles, since the lanes decode a block's high half during the next record's header and exponent section, and a light record's spare cycles do not carry over to a heavy one. The requirement holds for the stream's average, so a row that mixes 145- and 95-beat records at exactly 15.0 bits a weight misses it (1,092 cycles, `make row-time`), while every row whose records have at most 64 header and exponent beats each meets it (the workload reads 1,024). Meeting it needs the port to run ahead of the decode across records, which is not built.
- The release has had no run of `signoff run --release` against its record, which release 1.0 had.
- The setup session after A's ECO judges port paths with the slow and fast corners loaded, and the port budgets' reference register depends on the corners that a session loads (`doc/integration.rst`, design review F6). Its +30 ps target covers the 16 ps that this moved in signoff-11.

## Area recovery

Release 1.1 is to take standard-cell area out and the outline down with it, at the same 56% starting utilization: a die of at most 40,000 um2, which needs about 11,070 um2 of placed cells with the taps against release 1.0's 12,372 um2 (`runs/area-1.0.txt`). It is built as the variant `compact` beside release 1.0 (`make VARIANT=compact`, settings in `flow/variants/compact.mk`), with its own folders, sign-off names and feed points. It is not released, and nothing of it is signed off (`signoff/pending`).

| Run | Change | Placed cells | Setup at placement | Setup at global route | Die at 56% |
| --- | --- | --- | --- | --- | --- |
| release 1.0 | | 12,191 um2 | -3.0 ps | -42.5 ps | 42,037 um2 |
| p9 | multipliers, MAC logic, lanes, ingress, activation store and ring mapped for area | 11,313 um2 | -4.0 ps | -39.8 ps | about 40,780 um2 |
| p6 | every module but the reducer mapped for area | 11,183 um2 | -32.0 ps | -59.4 ps | about 40,550 um2 |
| compact-1 | p9's netlist on a 278 um core (die 41,162 um2) | 11,429 um2 | -5.8 ps | -665.9 ps | |

Placed cells leave out the taps. The trials ran on release 1.0's core, and the die is what their area needs at 56% with release 1.0's height. Mapped for area, the FP32 adders miss setup in their first stage, so they keep delay mapping in p9. On a narrower core (282, 278 and 275.5 um, the last at a placement density of 0.65) the placer moved lanes 0 and 1 and the ingress into the west corridor and the ring channels, which it does not do on release 1.0's core, so compact-1 was stopped at global route (`runs/area-1.rst`). Downsizing at placement gave 1 um2 on release 1.0's netlist.

## RTL freeze

The RTL is frozen from commit 7f3fb76 on, with the outline above (measured on the first full pass, whose placement reached 56.5% utilization on it). A later RTL change needs a reason from a report, a review or a failing test. Two commits have changed it since release 1.0, each for faults shown by a failing test: b56404b, two faults at reset (`runs/reset-1.rst`), and 3444437, a lane that waited for a word the port had not taken (`doc/design_review.rst`, F5). Release 1.0.1 lays out both.

## Documents

| Document | Content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | stream format, decode, arithmetic, pipeline, rates, resets, floorplan, guard bands, power feed |
| [doc/interface.rst](doc/interface.rst) | ports, register ring, registers, ordering at shared resources |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and later, their fixes and their tests |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, port budgets as met, views, power, the differences between the steppings |
| [doc/pin_order.csv](doc/pin_order.csv) | every signal pin with its edge, order, layer and position (generated by `make pin-order`) |
| [runs/](runs/) | the runs table and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `wde` |
| `tb/` | self-checking testbench `wde_tb`, twelve runs of thirteen cases, and the lane clock check |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench inputs and expected results written by the model |
| `tests/fp_units/` | FP32 adder and BF16 multiplier against a bit-exact Python model |
| `tests/scan/`, `tests/four_state/` | scan shift through every chain and the four-state reset check, on the final netlist |
| `constraints/` | SDC for the `func` and `shift` modes |
| `eco/` | stepping B's constraints, read after each mode's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, bump feed points and the list of open items |

## Tools

The project needs the `signoff` command installed on the machine (`signoff help`), which is the project's sign-off, together with Yosys (with `read_slang`), OpenROAD, KLayout's Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` counts as signed off.

## Use

| Command | Result |
| --- | --- |
| `make ci` | the test command, 9 to 18 minutes (run ci-1, 14 minutes with the compact variant; 8 minutes 34 s on a clean clone of commit af99dfe, 18 of 18 steps): the model's tests, the FP unit check, `signoff run --only lock,design,bench,coverage,mutants`, the lane clock check and `make bench-lanes` at 6 and 7 lanes on 4 cores, beside the flow through `make global` of both variants, then `signoff run --early` and the floorplan check on each placed database, with the broken copy of release 1.0's |
| `VARIANT=compact` | any target below on the compact variant, in `build/wde-compact/` and `build/wde_b-compact/`, signed off as `wde-compact` and `wde_b-compact` (`flow/variants/`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `eco-setup`, `final`, `gds` | stepping A, one stage each, into `build/wde/` (`eco-setup`: flavour swaps on the routed layout's paths under +30 ps, `build/wde/reports/eco_setup_summary.txt`) |
| `make global` | CI's placement in `build/wde/global_legal.odb`: global placement without timing, scan chains, legalization, the supply pins and the macro grid |
| `make eco-b` | stepping B from A's final database, into `build/wde_b/`: the slew and hold sessions, the route, the final database and GDS |
| `make signoff` | rebuilds what changed of both steppings up to GDS, then runs `signoff run` on `signoff/wde.toml` and `signoff/wde_b.toml` and, side by side with them, the own checks below with `make row-time`, and fails if any of them fails that `signoff/pending` does not list, or ends open, not signed off, when each failure is listed (`SIGNOFF_ARGS=--record` passes the flag on; `signoff` refuses `--record` and `--release` together, so a release run is one of its own after the record) |
| `make scan-shift`, `four-state`, `clock-slew`, `cell-mix`, `guard-bands`, `eco-b-check`, `lane-clocks` | one own check each, and each with `-bad` the same check on a broken copy, which must fail |
| `make clock-slew-b` | the clock slew check on stepping B |
| `make views` | hand-off views of both steppings in `build/wde/views/` and `build/wde_b/views/`: Liberty and SPEF at each corner, abstract LEF, netlist, GDS, the SDC of each mode |
| `make pin-order` | rewrites `doc/pin_order.csv` from stepping A's floorplan |
| `make port-slack` | the worst slack at each interface's ports in both steppings, for `doc/integration.rst` |
| `make setup-endpoints` | the 20 worst setup endpoints of the functional mode at the slow corner, their hold slack at the fast corner and the worst path through `lane_ready`, in `build/wde/reports/setup_endpoints.txt` (`ENDPOINT_DB` names another layout) |
| `make feed-points` | rewrites `signoff/wde.power.toml` (`signoff/wde-compact.power.toml`) from the floorplan's M9 straps |
| `make area-report` | standard-cell area by class and unit at synthesis, placement, clock tree and route, in `build/wde/reports/area_report.txt` (`runs/area-1.0.txt` for release 1.0) |
| `make place-judge` | a global route of the placement with ideal clocks: area, wire, east-column fit, setup and hold of both modes at both corners, nets over 95 ps |
| `make synth-count` | synthesis at 6, 7 and 8 lanes, counts in `runs/lanes.txt` |
| `make bench-lanes` | the bench with the design at 6 lanes (`BENCH_LANES=7` for seven) from eight random starts: the first row after power-up, rows after a core reset that cuts a block, and the result latency of rows behind which the stream stops (`drain`) |
| `make row-time` | the row time of a stream of exactly 15.0 bits a weight whose rows mix 145- and 95-beat records, against 1,040 cycles (fails, listed in `signoff/pending`) |
| `python3 model/make_cases.py` | rewrites `tests/cases/` |

Each stage reruns only when the content of its inputs changes. Floorplan and placement run on 6 threads, the clock tree, repair and hold sessions on 8 and the detailed router on 14, fixed in the Makefile, so a run repeats exactly. A clean checkout of commit 5377fa2 rebuilt synthesis, floorplan, placement and the clock tree bit for bit. `THREADS` (default 3, the only count measured to the end) sets the sign-off runs. A compact stage's stamp holds the variant's name and settings.

The own checks cover what `signoff` does not measure: a scan shift through all sixteen chains of the final netlist (Icarus), a four-state simulation in which no handshake or scan output is unknown after the resets, the slew at every pin of the clock network at each corner and mode against 80 ps (both steppings), the SLVT share and utilization, the stepping A guard bands (hold endpoints within 5 ps of failure, signal nets over 110 ps, and B's bars: at most 1,000 nets over 95 ps, no fast hold endpoint under 10 ps with under 20 ps of setup, setup WNS at least +10 ps), stepping B's bounds (hold buffers under 10% of the cell area, at most 4% of A's instances disturbed, macros unmoved), and a bench run on the RTL that watches every lane's gated clock. The design is one flat level, so flat timing across a hierarchy and the `levels` check have nothing to judge. B's macros are held by `make eco-b-check` rather than by `[frozen]` placement, which would also count the resized drivers that legalization shifts.

Known weaknesses: the lanes are not fenced, so up to 73% of the cells of rings 3, 5 and 7 lie behind them (their read data loads, with over 500 ps of setup slack at placement); of five floorplan variants none paid for a change (`runs/lanes-1.rst`). `lane_ready` is combinational on registered state and feeds the advance decision across the core; on signoff-4's signed-off layout its worst path has +23.9 ps and 33 endpoints have less, although that cone leads the worst paths after placement and global route (`runs/setup-endpoints.rst`). A row behind which the stream stops yields its result exactly at the stated latency (123, 134 and 146 cycles at 8, 7 and 6 lanes, `+case=drain`), so those limits have no margin. CI places without timing, so a fault that only timing-driven placement, repair or setup repair would show is found by `make place` and not by CI. Every detailed route of this block, an ECO's too, sweeps the whole die at least twice and peaks at 38 to 40 GB, so two routers can't run side by side on a 48 GB machine, and a router beside a sign-off run was stopped for memory once (route-3). `make signoff` runs both sign-offs beside the own checks: at `THREADS=5` the available memory fell to 4.7 GB and a memory guard around the run, set at 5 GB, stopped it, and at `THREADS=3` the lowest reading was 13.7 GB of 47.6 GB in signoff-9 (`runs/times.rst`) and 10.7 GB in signoff-11, which the step prints itself. A run of one variant does not share the machine with a router or sign-off of the other.

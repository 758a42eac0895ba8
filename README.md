# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![placed ec_engine, flops coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/place-5/units.png)

The design is **not signed off**. The RTL, the bench, coverage and the mutants pass, and the placed design meets setup at SS with ideal clocks. The clock tree, routing, GDS and the whole sign-off run are the open work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| bench, every run | pass | 12 of 12 runs pass | bench-2 |
| stripe cycles, k = 8, m = 4 | at most 1,100 | 1005.3 | bench-2 |
| rate at k = 4 to 7 and mixed k | 1,100 x k / 8 a stripe | met (k = 4: 535 of 550, k = 7: 892.0 of 962.5) | bench-2 |
| parity latency | at most 8 cycles | 7 | bench-2 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | bench-2 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 18 of 20 | bench-2 |
| cells | about 50,000 | 64,541 logic cells, 78,329 in all, `ACC_SLOTS` = 4 | place-5 |
| outline | 1.5:1 at 53% | core 243.0 x 162.0 um at 0.530 | place-5 |
| core setup at SS, 941 ps, placed with scan flops, ideal clocks | WNS within -47 ps | WNS +27.7 ps, TNS 0 | place-5 |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,235 to 1,236 core flops, 294 ring flops | place-5 |
| SLVT share | at most 28% | 9.8% after synthesis | trial-1 |
| hold, IR drop, DRC, LVS, routing | met | not run | |

Figures name the records under `runs/`. Open items are listed in `signoff/pending`.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL of every unit, the bench with coverage and mutants in CI, constraints for the three modes and for the flow, and the flow from synthesis through scan stitching and placement. CI runs the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check.

Open: clock tree, routing, GDS and the whole sign-off run.

## Tools

The project needs the installed `signoff` command (the sign-off, see `signoff help`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

| command | does |
|---|---|
| `make check` | the test command: `signoff run signoff/ec_engine.toml --only lock,design,bench,mutants,coverage` |
| `make test-model` | the reference model's self-checks |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | the bench runs with Verilator, outside sign-off |
| `make place` | synthesis, floorplan, power grid, scan flops, placement and scan chains under `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's check of the placed design against the floorplan and scan targets |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make picture` | the placed layout picture, flops coloured by unit |

`build/` is kept out of the repository; a link to a cache folder serves.

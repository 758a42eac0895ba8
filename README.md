# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine, flops coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-3/units.png)

The design is **not signed off**. The RTL is frozen at commit b88de07 with the outline derived from it (core 243.0 um by 162.0 um), and one later RTL change is listed with its reason in the plan. `make signoff` from a clean checkout built run route-3 to a routed GDS with no router violations and ran the whole sign-off on it. It passed 20 checks, including setup in every mode and corner, IR drop, power, DRC, LVS, equivalence and the RTL compare. Hold at FF misses by 3.2 ps on 8 endpoints, 78 pins break the slew limit at SS, and four gate-level runs fail from random start states. Each open item is listed in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| bench, every run | pass | 12 of 12 runs pass on the RTL | route-3 |
| gate-level runs | pass on both netlists | 8 of 12 runs pass; core_reset, ring_reset, ring_access and profiles fail from random starts | route-3 |
| stripe cycles, k = 8, m = 4 | at most 1,100 | 1005.3 | route-3 |
| rate at k = 4 to 7 and mixed k | 1,100 x k / 8 a stripe | met (k = 4: 535 of 550, k = 7: 892.0 of 962.5) | bench-2 |
| parity latency | at most 8 cycles | 7 | route-3 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | route-3 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | route-3 |
| cells | about 50,000 | 78,040 synthesized, 87,166 routed, `ACC_SLOTS` = 4 | route-3 |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um at 0.529 | route-3 |
| setup at SS, 941 ps | met | +9.2 ps | route-3 |
| hold at FF | met | -3.2 ps, 8 of 19,023 endpoints | route-3 |
| hold buffers | under 8% of cell area | 3.82% | route-3 |
| SLVT share | at most 28% of cells | 3.0% | route-3 |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,235 to 1,236 core flops, 294 ring flops | route-3 |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-3 |
| keep-out | no cells, no M1 to M4 wiring | clear | route-3 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-3 |
| slew | Liberty's limits, 0.32 ns | 78 pins over at SS, worst 0.382 ns | route-3 |
| static IR drop | at most 2.5% per rail | 0.29% (VDD), 0.27% (VSS) at 80.5 mW | route-3 |
| clock skew, insertion (own budget) | 60 ps, 350 ps | 86.9 ps, 407.9 ps | route-3 |

Figures name the records under `runs/`. Open items are listed in `signoff/pending`.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze, outline, grid and budgets (`doc/plan.rst`), the integration notes with the hand-off views (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage and mutants in CI, constraints for the three modes and for the flow, and the flow from synthesis through scan, placement, clock tree, routing, an ECO stage, fill, GDS and the hand-off views (LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC). CI runs the flow through placement, `signoff run --early` and the floorplan and scan check.

Open: hold at FF and the slew limit, which the ECO stage repairs on its estimate but whose detailed route stops on a pin without an access point (route-3 was finished without it, and `make` leaves the stage out unless `ECO=1` is given), the four gate-level runs, and the clock tree's own skew and insertion budgets.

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
| `make gds` | clock tree, global and detailed routing, fill, final views and GDS under `build/flow` (`ECO=1` adds the ECO stage) |
| `make views` | hand-off views (GDS, LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC) under `build/flow/views` |
| `make signoff` | the whole sign-off run, the project's own checks on the final views, and the hand-off views (`ECO=1` finishes after the ECO stage, whose detailed route still stops on DRT-1231) |

`build/` is kept out of the repository; a link to a cache folder serves.

A stage reruns when the content of one of its inputs changes, not its date. Every RTL file, flow script and constraint file that a stage reads has a stamp under `build/flow/stamps` holding its SHA-256 hash, and the stamp is rewritten only when the hash differs. A fresh checkout next to a kept build folder therefore reruns nothing, and `make -n` lists only the stages that would run. The stages' own outputs are still compared by date, so a stage that reruns takes the later stages with it.

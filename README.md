# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine, flops coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-2/units.png)

The design is **not signed off**. The RTL is frozen at commit b88de07 with the outline derived from it (core 243.0 um by 162.0 um). The whole flow runs to a routed GDS with no router violations, and the first whole sign-off run (route-2) left slack, slew, the clock tree and the gate-level runs open, each listed in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| bench, every run | pass | 12 of 12 runs pass | bench-2, route-2 |
| stripe cycles, k = 8, m = 4 | at most 1,100 | 1005.3 | bench-2 |
| rate at k = 4 to 7 and mixed k | 1,100 x k / 8 a stripe | met (k = 4: 535 of 550, k = 7: 892.0 of 962.5) | bench-2 |
| parity latency | at most 8 cycles | 7 | bench-2 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | bench-2 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 18 of 20 | bench-2 |
| cells | about 50,000 | 64,541 logic cells, 78,329 synthesized, 84,697 routed, `ACC_SLOTS` = 4 | route-2 |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um at 0.530 | place-5 |
| setup at SS, 941 ps | met | -25.4 ps, 20 endpoints (placed with ideal clocks: +28.5 ps) | route-2 |
| hold at FF | met | -4.8 ps, 12 endpoints | route-2 |
| hold buffers | under 8% of cell area | 1.97%, none on an SRAM input | route-2 |
| SLVT share | at most 28% of cells | 2.6% | route-2 |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,235 to 1,236 core flops, 294 ring flops; shift simulation passes on the placed netlist | place-5, route-2 |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-2 |
| keep-out | no cells, no M1 to M4 wiring | clear | route-2 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-2 |
| slew | Liberty's limits | 119 pins over 0.32 ns at SS | route-2 |
| clock skew, insertion (own budget) | 60 ps, 350 ps | 150.0 ps, 464.1 ps | route-2 |
| static IR drop | at most 2.5% per rail | not judged (power run failed on split ports); flow estimate 6.6% | route-2 |

Figures name the records under `runs/`. Open items are listed in `signoff/pending`.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze and outline (`doc/plan.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage and mutants in CI, constraints for the three modes and for the flow, and the flow from synthesis through scan, placement, clock tree, routing, fill and GDS. CI runs the flow through placement, `signoff run --early` and the floorplan and scan check.

Open: setup and hold after routing (an ECO stage is not written yet), slew, the clock tree's insertion and skew, the static drop, and a whole sign-off run of the bus-port netlist through routing. Hand-off views other than GDS, DEF, netlist, SPEF and SDC (LEF abstract, Liberty) are not produced yet.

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
| `make gds` | clock tree, global and detailed routing, the ECO stage, fill, final views and GDS under `build/flow` |
| `make views` | hand-off views (GDS, LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC) under `build/flow/views` |
| `make signoff` | the whole sign-off run, the project's own checks on the final views, and the hand-off views |

`build/` is kept out of the repository; a link to a cache folder serves.

A stage reruns when the content of one of its inputs changes, not its date. Every RTL file, flow script and constraint file that a stage reads has a stamp under `build/flow/stamps` holding its SHA-256 hash, and the stamp is rewritten only when the hash differs. A fresh checkout next to a kept build folder therefore reruns nothing, and `make -n` lists only the stages that would run. The stages' own outputs are still compared by date, so a stage that reruns takes the later stages with it.

# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine, flops coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-3/units.png)

The design is **not signed off**. The RTL is frozen at commit b88de07 with the outline derived from it (core 243.0 um by 162.0 um), and one later RTL change is listed with its reason in the plan. Run route-3 built the design from a clean checkout to a routed GDS and passed 20 sign-off checks. Run route-5 (ECO stage on, SLVT clock tree) reached a routed GDS with 0 router violations, setup +4.1 ps at SS and hold -9.2 ps at FF on one endpoint behind a clock buffer that the ECO had inserted; its sign-off run was lost with the machine that ran it. The ECO now sizes the clock leaf driver instead; run route-6, which carries that change, was in detailed routing when the session ended. The clock tree misses the plan's skew and insertion budgets, and the hottest standard-cell tile lies 38.6 um from the sensor keep-out against 20 um. Each open item is listed in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| bench, every run | pass | 12 of 12 runs pass on the RTL | route-3 |
| gate-level runs | pass on both netlists | all runs pass from zeros, all ones and 32 random starts on the RTL (`make bench`); route-5's sign-off gate-level runs were read passing before its record was lost | route-5 |
| stripe cycles, k = 8, m = 4 | at most 1,100 | 1005.3 | route-3 |
| rate at k = 4 to 7 and mixed k | 1,100 x k / 8 a stripe | met (k = 4: 535 of 550, k = 7: 892.0 of 962.5) | bench-2 |
| parity latency | at most 8 cycles | 7 | route-3 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | route-3 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | route-3 |
| cells | about 50,000 | 78,040 synthesized, 87,166 routed, `ACC_SLOTS` = 4 | route-3 |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um at 0.529 | route-3 |
| setup at SS, 941 ps | met | +4.1 ps (route-5 final), +9.2 ps (route-3) | route-5 |
| hold at FF | met | -9.2 ps, 1 endpoint (route-5 final); -3.2 ps, 8 endpoints (route-3) | route-5 |
| hold buffers | under 8% of cell area | 4.10% | route-5 |
| SLVT share | at most 28% of cells | 3.6% | route-5 |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,235 to 1,236 core flops, 294 ring flops | route-3 |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-3 |
| keep-out | no cells, no M1 to M4 wiring | clear | route-3 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-3 |
| slew | Liberty's limits, 0.32 ns | 0 pins over in the ECO's extracted view (route-5, sign-off not read); 78 pins over at SS in route-3 | route-5 |
| static IR drop | at most 2.5% per rail | 0.29% (VDD), 0.27% (VSS) at 80.5 mW | route-3 |
| clock skew, insertion (own budget) | 60 ps, 350 ps | 162.6 ps, 406.9 ps | route-5 |
| hot spot (own check) | hottest tile within 20 um of the keep-out | 38.6 um (host_rx input stage) | route-6 placement |

Figures name the records under `runs/`. Open items are listed in `signoff/pending`.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze, outline, grid and budgets (`doc/plan.rst`), the integration notes with the hand-off views (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage and mutants in CI, constraints for the three modes and for the flow, and the flow from synthesis through scan, placement, clock tree, routing, an ECO stage, fill, GDS and the hand-off views (LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC). CI runs the flow through placement, `signoff run --early` and the floorplan and scan check.

Open: hold at FF (route-5, behind an ECO clock buffer; the ECO now sizes the leaf driver, not yet run to the end), the slew limit as read by sign-off, the clock tree's own skew and insertion budgets (the late tail is lane flops deep in the gap between banks 3 and 4), the hot spot at the keep-out, and release 1.0 (not made). The hand-off notes still give route-3's figures. Runs and trials are recorded under `runs/`.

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
| `make gds` | clock tree, global and detailed routing, the ECO stage on the extracted layout, fill, final views and GDS under `build/flow` (`ECO=0` finishes the routed database without the ECO) |
| `make signoff` | the whole sign-off run (renews `runs/signoff.csv`), the project's own checks on the final layout (layout, floorplan and scan, four-state run, scan shift simulation, hot spot), and the hand-off views |
| `make check-layout` | the project's check of the final layout: keep-out, layers, utilization, SLVT share, hold-buffer share, clock skew and insertion |
| `make check-hotspot` | the standard-cell power map of the final layout at the workload's activity (TT, 10 um tiles) and the hottest tile's distance from the sensor keep-out |
| `make hotspot-place` | the same map on the placed design |
| `make unit-cells` | cells and area of the synthesized netlist by unit |
| `make views` | hand-off views (GDS, LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF for each corner, SDC for each mode) under `build/flow/views` |
| `make check-views` | compares the views with the final database and the last sign-off run |

`build/` is kept out of the repository; a link to a cache folder serves.

A stage reruns when the content of one of its inputs changes, not its date. Every RTL file, flow script and constraint file that a stage reads has a stamp under `build/flow/stamps` holding its SHA-256 hash, and the stamp is rewritten only when the hash differs. A fresh checkout next to a kept build folder therefore reruns nothing, and `make -n` lists only the stages that would run. The stages' own outputs are still compared by date, so a stage that reruns takes the later stages with it.

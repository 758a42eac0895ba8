# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine of route-13, cells coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-13/final.png)

The design is **signed off**: run route-13 (`runs/route-13.rst`) is one `make signoff THREADS=14` in a fresh clone of commit 71c3a12 with an empty build folder, ECO stage included. Its `signoff run signoff/ec_engine.toml --record` gave SIGNOFF PASS (28 checks), with setup met by 10.6 ps at SS and hold by 0.5 ps at SS (0.9 ps at FF). The project's own checks pass on its final layout: keep-out, layers, utilization, SLVT share, hold-buffer share with no hold buffer on an SRAM input, clock skew (53.4 ps) and insertion (305.8 ps) at SS, floorplan and scan, the four-state run, the scan shift simulation, the hot spot (hottest tile 5.5 um from the sensor keep-out) and the hand-off views. The release bars (`signoff run signoff/ec_engine.toml --release`, in the same checkout after that run) pass as well (29 checks), and the build is release 1.1. `signoff/pending` is empty. The hold margin is thin, and its cause is known (see the open items below).

## Targets and results

Each figure names its run. Run route-13 is `make signoff THREADS=14` from a clean checkout at commit 71c3a12, with an empty build folder (`runs/route-13.rst`). Run bench-2 measured the rate at every k (`runs/bench-2.rst`). Figures marked *estimate* rest on the typical-only `fakeram_256x128` model: SRAM timing is that model with a 10% derate at every corner, and SRAM power is the model's figure with 3 mW added for each SRAM.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| bench, every run | pass | 16 of 16 items, 12 runs on the RTL (`make bench` in CI adds every run from all ones and 32 random start states) | route-13 | 71c3a12 |
| gate-level runs | pass on both netlists | 24 of 24, from three random seeds and all ones | route-13 | 71c3a12 |
| stripe cycles, k = 8, m = 4 | at most 1,100 | 1005.3 | route-13 | 71c3a12 |
| rate at k = 4 to 7 and mixed k | 1,100 x k / 8 a stripe | met (k = 4: 535 of 550, k = 7: 892.0 of 962.5) | bench-2 | 29a7753 |
| parity latency | at most 8 cycles | 7 (the run fails on two added stages, bench-3) | route-13 | 71c3a12 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | route-13 | 71c3a12 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | route-13 | 71c3a12 |
| cells | about 50,000 | 80,126 synthesized, 87,891 routed, `ACC_SLOTS` = 4 | route-13 | 71c3a12 |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um, synthesized area 53.5% of it | route-13 | 71c3a12 |
| setup at SS, 941 ps | met | +10.6 ps (SRAM paths: estimate) | route-13 | 71c3a12 |
| hold at FF (and every corner) | met | +0.9 ps at FF, +0.5 ps at SS, on `scan_in[6]` into chain 6 | route-13 | 71c3a12 |
| slew | Liberty limits, 0.32 ns | met, 0 pins over, worst 0.3162 ns at FF | route-13 | 71c3a12 |
| clock-pin slew at TT | at most 60 ps | met, worst 55.1 ps on 9,326 pins | route-13 | 71c3a12 |
| hold buffers | under 8% of cell area, none on an SRAM input | 3.86%, none on an SRAM input | route-13 | 71c3a12 |
| SLVT share | at most 28% of cells | 3.70% | route-13 | 71c3a12 |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,290 to 1,291 core flops, 294 ring flops; shift simulation passes | route-13 | 71c3a12 |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-13 | 71c3a12 |
| keep-out | no cells, no M1 to M4 wiring | clear | route-13 | 71c3a12 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-13 | 71c3a12 |
| static IR drop | at most 2.5% per rail | 0.28% (VDD), 0.26% (VSS) at 76.9 mW (estimate) | route-13 | 71c3a12 |
| power at the workload, TT | none set | 76.9 mW (estimate) | route-13 | 71c3a12 |
| clock skew, insertion at SS (own budget) | 60 ps, 350 ps | 53.4 ps, 305.8 ps | route-13 | 71c3a12 |
| hot spot (own check) | hottest tile within 20 um of the keep-out | 5.5 um: hottest tile 3,703 mW/mm2 in `host_rx` and ingest logic; the second, 22.8 um away, is at 97% of it | route-13 | 71c3a12 |
| hand-off views (own check) | every view written and checked | 64 of 64 items | route-13 | 71c3a12 |

No item is open in `signoff/pending`. The weaknesses that route-13 leaves are listed below.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze, outline, grid and budgets (`doc/plan.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage, mutants and random start states in CI, constraints for the three modes and for the flow, the flow from synthesis through scan, placement, clock tree, routing, the ECO stage, fill and GDS, and the hand-off views (LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC for each mode) with their check. CI runs the model checks, the sign-off's function checks, the bench, the flow through placement, `signoff run --early` and the floorplan and scan check.

Open, with no limit missed:

- Hold at sign-off is +0.5 ps at SS and +0.9 ps at FF, on the input path from `scan_in[6]` to the first flop of chain 6. The cause is in the ECO stage: both ECO rounds read the constraints before the extracted parasitics, so their port budgets count from another reference register than sign-off's (4.4 ps later at FF on route-13), and the timing round saw that path at +5.4 ps and left it. The fix, reading the constraints again after the parasitics as the final stage does, is not made yet (`runs/route-13.rst`).
- The other margins are small too (setup +10.6 ps, clock-pin slew 4.9 ps under its limit, skew 6.6 ps under the plan's budget), and the hot spot's second tile, 22.8 um from the keep-out, is at 97% of the first, so a small change can move the hot spot out of the 20 um.
- The held write-data copies have no clock gate of their own, so each copy's 512 enable muxes and clock pins cost power while idle.
- The part of a split clock leaf that keeps its driver can come out of its reroute slower (route-12: 56.1 to 58.3 ps at TT), since the tree's leaf clusters reach 60 um and a split relieves only one side.
- The timing round's report counts the nets it reroutes as 0 when its repair changes cells; the router's incremental global route opens those nets itself, and the count was not corrected.
- A clean-checkout build with sign-off takes about three hours on this machine (route-13: 3 hours 7 minutes).

Runs and withdrawn trials are recorded under `runs/`, and `runs/runs.rst` lists them all.

## Release 1.1

Release 1.1 is commit 71c3a12, built by run route-13 (one `make signoff THREADS=14` from a clean checkout with an empty build folder; record in `runs/route-13.rst`, release notes in `doc/release.rst`, figures in `doc/integration.rst`). `signoff run signoff/ec_engine.toml --release` then ran on that build in the same checkout:

```
SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Release 1.0 (commit a135ab6, run release-1, `runs/release-1.rst`) was not signed off: its release run gave SIGNOFF FAIL with hold at FF -3.1 ps, one pin at 0.3222 ns against the 0.32 ns slew limit and one clock pin at 61.1 ps against 60 ps at TT, and it missed the plan's clock budgets (skew 154.2 ps, insertion 398.5 ps) and the hot-spot target (93.7 um). Release 1.1 meets all of them, with the pins, supply straps, outline and keep-out of release 1.0.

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
| `make gds` | clock tree, global and detailed routing, the two ECO rounds on the extracted layout (clock nets, slew, setup and hold, then a timing round with a clock balance step), final views and GDS under `build/flow` (`ECO=0` finishes the routed database without them) |
| `make signoff` | the whole sign-off run (renews `runs/signoff.csv`), the project's own checks on the final layout (layout, floorplan and scan, four-state run, scan shift simulation, hot spot), and the hand-off views |
| `make check-layout` | the project's check of the final layout: keep-out, layers, utilization, SLVT share, hold-buffer share, clock skew and insertion |
| `make check-hotspot` | the standard-cell power map of the final layout at the workload's activity (TT, 10 um tiles) and the hottest tile's distance from the sensor keep-out |
| `make hotspot-place` | the same map on the placed design |
| `make clock-arrivals` | the clock arrivals of the final layout at SS, TT and FF for the integration notes |
| `make unit-cells` | cells and area of the synthesized netlist by unit |
| `make views` | hand-off views (GDS, LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF for each corner, SDC for each mode) under `build/flow/views` |
| `make check-views` | compares the views with the final database and the last sign-off run |

`build/` is kept out of the repository; a link to a cache folder serves. Run one `make` at a time in a checkout: two that refresh the same stamps at once can give a stamp a new date, and the flow then reruns from synthesis (seen beside run trial-2).

A stage reruns when the content of one of its inputs changes, not its date. Every RTL file, flow script and constraint file that a stage reads has a stamp under `build/flow/stamps` holding its SHA-256 hash, and the stamp is rewritten only when the hash differs. A fresh checkout next to a kept build folder therefore reruns nothing, and `make -n` lists only the stages that would run. `make -n signoff` is the exception: its recipe calls `$(MAKE)`, so make runs it, sign-off included. The stages' own outputs are still compared by date, so a stage that reruns takes the later stages with it.

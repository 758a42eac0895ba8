# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine of route-12, cells coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-12/final.png)

The design is **signed off**: run route-12 (`runs/route-12.rst`) built it from a clean checkout with an empty build folder, ECO stage included, and `signoff run signoff/ec_engine.toml --record` gave SIGNOFF PASS (28 checks), with setup met by 7.9 ps at SS and hold by 5.1 ps at FF. The project's own checks pass on its final layout: keep-out, layers, utilization, SLVT share, hold-buffer share, clock skew (55.8 ps) and insertion (308.0 ps) at SS, floorplan and scan, the four-state run, the scan shift simulation, the hot spot (hottest tile 5.5 um from the sensor keep-out) and the hand-off views. The build ran in steps in one checkout: `make route THREADS=14` at commit 427eb61, then `make signoff THREADS=14` at commit 01b82dc, which stopped at the hand-off views after the sign-off run and every other own check had passed; `make views` and `make check-views` passed after commits 2567dba, d78dc04 and 1a0fa49, which change only the views' script and check. `make signoff THREADS=14` at commit 5b4668a in the same checkout then took every stage as built and ran the sign-off, every own check and the views without a failure (exit 0, `runs/signoff.csv` unchanged). One `make signoff` from an empty build folder at one commit was not run; it takes about three hours here. The release bars (`signoff run --release`) pass on this build too (29 checks). `signoff/pending` is empty. Release 1.0 (commit a135ab6, run release-1) is still the latest release, and no release was cut from route-12.

## Targets and results

Each figure names its run. Run route-12 built the current RTL (write data held per bank pair, gaps between SRAM pairs blocked) from a clean checkout, with the flow of commit 01b82dc up to the sign-off run and the views' fixes of commit 1a0fa49 after it (`runs/route-12.rst`). Run release-1 is `make signoff THREADS=14` from a clean checkout at commit a135ab6 (`runs/release-1.rst`). Run bench-2 measured the rate at every k (`runs/bench-2.rst`). Figures marked *estimate* rest on the typical-only `fakeram_256x128` model: SRAM timing is that model with a 10% derate at every corner, and SRAM power is the model's figure with 3 mW added for each SRAM.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| bench, every run | pass | 16 of 16 items, 12 runs on the RTL (`make bench` in CI adds every run from all ones and 32 random start states) | route-12 | 01b82dc |
| gate-level runs | pass on both netlists | 24 of 24, from three random seeds and all ones | route-12 | 01b82dc |
| stripe cycles, k = 8, m = 4 | at most 1,100 | 1005.3 | route-12 | 01b82dc |
| rate at k = 4 to 7 and mixed k | 1,100 x k / 8 a stripe | met (k = 4: 535 of 550, k = 7: 892.0 of 962.5) | bench-2 | 29a7753 |
| parity latency | at most 8 cycles | 7 (the run fails on two added stages, bench-3) | route-12 | 01b82dc |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | route-12 | 01b82dc |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | route-12 | 01b82dc |
| cells | about 50,000 | 80,126 synthesized, 87,880 routed, `ACC_SLOTS` = 4 | route-12 | 01b82dc |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um, synthesized area 53.5% of it | route-12 | 01b82dc |
| setup at SS, 941 ps | met | +7.9 ps (SRAM paths: estimate) | route-12 | 01b82dc |
| hold at FF | met | +5.1 ps | route-12 | 01b82dc |
| slew | Liberty limits, 0.32 ns | met, 0 pins over, worst 0.3148 ns at SS | route-12 | 01b82dc |
| clock-pin slew at TT | at most 60 ps | met, worst 58.3 ps on 9,326 pins | route-12 | 01b82dc |
| hold buffers | under 8% of cell area | 3.85%; one, `hold15427`, drives bank 0's `ce_in` | route-12 | 01b82dc |
| SLVT share | at most 28% of cells | 3.71% | route-12 | 01b82dc |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,290 to 1,291 core flops, 294 ring flops; shift simulation passes | route-12 | 01b82dc |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-12 | 01b82dc |
| keep-out | no cells, no M1 to M4 wiring | clear | route-12 | 01b82dc |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-12 | 01b82dc |
| static IR drop | at most 2.5% per rail | 0.28% (VDD), 0.26% (VSS) at 76.9 mW (estimate) | route-12 | 01b82dc |
| power at the workload, TT | none set | 76.9 mW (estimate) | route-12 | 01b82dc |
| clock skew, insertion at SS (own budget) | 60 ps, 350 ps | 55.8 ps, 308.0 ps | route-12 | 01b82dc |
| hot spot (own check) | hottest tile within 20 um of the keep-out | 5.5 um: hottest tile 3,707 mW/mm2 in `host_rx` and ingest logic; the second, 22.8 um away, is at 97% of it | route-12 | 01b82dc |
| hand-off views (own check) | every view written and checked | 64 of 64 items, after the views' fixes | route-12 | 1a0fa49 |

No item is open in `signoff/pending`. The weaknesses that route-12 leaves are listed below.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze, outline, grid and budgets (`doc/plan.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage, mutants and random start states in CI, constraints for the three modes and for the flow, the flow from synthesis through scan, placement, clock tree, routing, the ECO stage, fill and GDS, and the hand-off views (LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC for each mode) with their check. CI runs the model checks, the sign-off's function checks, the bench, the flow through placement, `signoff run --early` and the floorplan and scan check.

Open, with no limit missed: the margins are small (setup +7.9 ps, hold +5.1 ps, clock-pin slew 1.7 ps under its limit, skew 4.2 ps under the plan's budget), and the hot spot's second tile, 22.8 um from the keep-out, is at 97% of the first, so a small change can move the hot spot out of the 20 um. One hold buffer drives an SRAM input (bank 0's `ce_in`). The held write-data copies have no clock gate of their own, so each copy's 512 enable muxes and clock pins cost power while idle. The part of a split clock leaf that keeps its driver came out of its reroute slower (route-12: 56.1 to 58.3 ps at TT), since the tree's leaf clusters reach 60 um and a split relieves only one side. A clean-checkout build with sign-off takes about three hours on this machine (route-12). Runs and withdrawn trials are recorded under `runs/`, and `runs/runs.rst` lists them all.

## Release 1.0

Release 1.0 is commit a135ab6. `make signoff THREADS=14` built it from a clean checkout with an empty build folder (run release-1, record in `runs/release-1.rst`, release notes in `doc/release.rst`). `signoff run signoff/ec_engine.toml --release` then ran on that build at commit ef4155e, which changes records and notes only:

```
SIGNOFF FAIL ec_engine (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
```

The verdict is not SIGNOFF PASS. The listed misses of release 1.0 are:

- hold at FF, -3.1 ps on 1 of 19,023 endpoints (`ec_engine:slack`)
- slew at SS, 1 pin at 0.3222 ns against 0.32 ns (`ec_engine:electrical`)
- clock-pin slew at TT, 61.1 ps against 60 ps on 1 of 8,942 register pins (`ec_engine:clocks`)
- clock skew 154.2 ps and insertion 398.5 ps at SS against the plan's 60 ps and 350 ps (own check)
- hottest standard-cell tile 93.7 um from the sensor keep-out against 20 um (own check)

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

route-12: clock-pin slew repaired against sign-off's measure at TT
=================================================================

Route-12 builds the current RTL (write data per bank pair, gaps between SRAM pairs blocked) from a clean checkout with an empty build folder, with the first ECO round's clock-pin repair of commits 84b904c and 01b82dc. It ran in one clean checkout in two steps: ``make route THREADS=14`` at commit 427eb61, then, in the same checkout brought to commit 01b82dc, ``make signoff THREADS=14``. The two commits between them change only the ECO stage's files (``flow/eco.tcl``, ``flow/eco_common.tcl``, ``flow/eco_timing.tcl``, ``flow/route.mk`` and the new ``flow/clock_slew_tt.tcl``), and the flow's content stamps took every stage up to the routed database as built. Placement, tree and global route gave the same figures as route-11, stage by stage, since the thread count is pinned.

The change
----------

Route-11's first ECO round sized the leaf driver of each clock pin over 50 ps at SS, with its siblings, to the next size: 104 leaves went from BUFx16f to BUFx24, which at these loads clock their registers later, and the spread grew from 58.3 to 71.5 ps once the round was routed. Sign-off's own measure is 60 ps at TT. The round now times the routed layout at TT alone (``flow/clock_slew_tt.tcl``, which lists the pins over 45 ps with their leaf drivers) and splits each leaf that has a pin over 54 ps toward that pin: the leaf's sinks nearer that pin than the driver move to a new buffer of the driver's size at their centre, on the same parent net, so they gain no stage. A leaf is sized up only where it cannot be split.

A first attempt split each leaf once. Its timing round read the routed result at TT, where the west half of ``clknet_leaf_15_u_acc_file.g_entry[3].entry_clk``, a 30-sink leaf 70 um wide that the split had taken toward its east end, had come out of the ECO route at 68.7 ps (60.2 ps before), over the limit. The attempt was stopped in the timing round's detailed route (its figures there: setup +6.2 ps, hold +5.0 ps, spread 54.1 ps), and commit 01b82dc lets a pin over the limit that is still on its leaf after a split split it again, up to three splits a leaf. The run below restarted from the routed database with that rule.

Clock-pin slew at TT (the flow's own timing, from ``build/flow/5_2_route_clock_slew_tt.txt`` and ``5_3_eco_clock_slew_tt.txt``)::

    # 5_2_route at TT: 9342 clock pins, worst 66.5 ps, 109 over 45 ps
    # 5_3_eco at TT: 9342 clock pins, worst 58.3 ps, 54 over 45 ps

On the routed layout 48 pins were over 54 ps under five leaves. The round made six splits (``clkbuf_eco_1`` to ``clkbuf_eco_6``; the leaf above split twice) and sized no clock buffer. After the round's route the worst pin is 58.3 ps, on the remaining part of ``clknet_leaf_97_clk_regs`` (56.1 ps before its split), and 8 pins are over 54 ps. As in the first attempt, the part of a split leaf that keeps its driver came out of the reroute slower than before; that leaf's new route was not read further. The timing round does not change clock nets other than by sizing, so these pins go to the final layout as they are.

Stages
------

Figures from the flow's own reports (``build/flow/reports``): setup at SS, hold at FF, the ``clk`` register arrivals at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - ``clk`` at SS
     - cells, hold buffers
   * - placement (ideal clocks)
     - +25.6 ps
     - --
     - --
     - --
   * - clock tree
     - +3.3 ps
     - +4.9 ps
     - 265.3 to 309.3 ps, spread 44.0 ps
     - 84,396, 1.70%
   * - global route
     - +9.6 ps
     - +14.2 ps
     - 269.8 to 323.3 ps, spread 53.5 ps
     - 87,809, 3.81%
   * - detailed route (46.5 minutes, 0 violations), extracted
     - -5.6 ps
     - +3.9 ps
     - 248.9 to 307.2 ps, spread 58.3 ps
     - 87,809, 3.81%
   * - first ECO round, on its estimate of the split clock nets
     - +15.2 ps
     - +5.2 ps
     - 248.9 to 305.5 ps, spread 56.6 ps
     - 87,873, 3.84%
   * - first ECO round, routed (25.3 minutes, 0 violations) and extracted
     - -6.8 ps
     - +0.1 ps
     - 249.2 to 306.4 ps, spread 57.2 ps
     - 87,873, 3.84%
   * - timing round with clock balance, routed in 24.4 minutes, 0 violations
     - +6.2 ps
     - +5.0 ps
     - 252.3 to 306.4 ps, spread 54.1 ps
     - 87,880, 3.85%

The clock balance step took one buffer one size down (``clkbuf_1_0__f_u_drain.slot_clk``, BUFx16f to BUFx12, above the drain's slot registers, the earliest), which narrowed the spread from 57.2 to 54.1 ps. The timing round's figures are the flow's own, on the extracted first-round layout with the round's changes estimated; the final figures are sign-off's, below.

Sign-off
--------

``make signoff`` then finished the layout (``6_final.odb`` in 5.5 minutes with its extraction, the GDS in a few seconds) and ran ``signoff run signoff/ec_engine.toml --record``, which took 16 minutes::

    SIGNOFF PASS ec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (renewed in ``runs/signoff.csv``): setup +7.9 ps at SS in function mode (``u_ingest.check_guard[7]`` to ``u_src_tx.src_tuser[57]``), hold +5.1 ps (+23.3 ps at SS, +13.1 ps at TT, the FF figure the worst), 60,800 timed endpoints. Slew passes at every corner (worst 0.3148 ns at SS against 0.32 ns), and clock-pin slew at TT passes at 58.3 ps against 60 ps on 9,326 pins, the figure that the flow's own TT timing gave after the first round. Port skew at SS is 24.6 ps for ``clk`` against 47.05 ps. Gate-level runs pass (24 of 24, from three seeds and all ones), as do equivalence, the RTL compare (4 of 30,399 compare points on 20,000 random cycles), crossings, DRC on 85 of the 425 windows (118,646 markers in 17 rules that stock blocks break too, not judged), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), routing (0 violations, 0 opens, nothing above M7) and the power grid. Power at the workload is 76.9 mW at TT, an estimate because the SRAMs' power is the model's figure with 3 mW added each, and static drop is 0.28% on ``VDD`` and 0.26% on ``VSS``.

Own checks
----------

The steps of ``make signoff`` after the sign-off run, on ``6_final.odb`` and ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - pass: keep-out clear of cells and of M1 to M4 wiring, signal routing up to M7, 57.68% of the core, SLVT 3.71%, hold buffers 3.85% of standard-cell area (6,056; one of them, ``hold15427``, drives bank 0's ``ce_in``)
   * - clock skew and insertion at SS (plan: 60 ps, 350 ps)
     - pass: 55.8 ps and 308.0 ps, 9,032 registers at 252.2 to 308.0 ps, the SRAM clock pins at 240.9 to 257.8 ps
   * - floorplan and scan
     - pass: outline 243.0 x 162.0 um, 53.51% at synthesis, eight chains (seven of 1,290 or 1,291 core flops, 294 ring flops), no chain ends on a synchronizer's first stage
   * - four-state run on ``6_final.v``
     - pass
   * - scan shift simulation through every chain
     - pass
   * - hot spot (limit 20 um)
     - pass: hottest tile (52.2,92.2)-(62.2,102.2), 3,707.4 mW/mm2, 5.5 um from the keep-out; the second, ingest logic 22.8 um away, is at 97% of it (``route-12/power_map.png``)
   * - hand-off views
     - failed in the run, then passed after two fixes (below)

The hot spot's lines::

    hot spot: tile (52.2,92.2)-(62.2,102.2) 3707.4 mW/mm2, 5.5 um from the keep-out edge (0.5 um from the tile's edge); limit 20 um: PASS
    1    (52.2,92.2)-(62.2,102.2)         3707.4   0.371    350        5.5      0.5  u_host_rx 47%
    2    (82.2,82.2)-(92.2,92.2)          3587.2   0.359    224       22.8     15.8  u_ingest 72%

The views step stopped ``make signoff`` with status 1. The LEF step found four hard placement blockages where it expected the keep-out alone: the gaps between SRAM pairs, blocked by default since commit b94f356, carry hard blockages too, and no run before this one had reached the views with them. Commit 2567dba finds the keep-out as the blockage that an M1 obstruction covers. ``make views`` at that commit wrote every view, and the views check then failed on the same cause in the DEF (fixed in d78dc04) and could not check the SS clock-to-output of ``par_tvalid``: sign-off's SS setup report of function mode lists 15 register paths and no port path, so the reference register's late arrival was not in it. Commit 1a0fa49 reads that arrival from the shift report of the same corner, whose ``sta.tsv`` names the same reference register with the same mean (its modes differ only in case analysis on the scan and test inputs). ``make check-views`` then passed all 64 items; the SS figure differs from Liberty by -0.3 ps, as at FF and TT. The three commits change only the views' script and check, which no stage before them reads.

Release bars
------------

With ``signoff/pending`` emptied (commit b905d26), ``signoff run signoff/ec_engine.toml --release --out build/signoff/release`` ran on the same build::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29th check is the record, which compared the run's figures with ``runs/signoff.csv`` as this run renewed it. No release was cut from this build: it was not made by one ``make signoff`` at one commit, and the integration notes still give release 1.0's figures.

Run time
--------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, power grid
     - 2
   * - placement and scan chains
     - 11
   * - clock tree
     - 3
   * - global route with repair
     - 20
   * - detailed route
     - 46.5
   * - first ECO round: extraction, TT timing, clock and timing repair
     - 4
   * - first ECO round: detailed route
     - 25.3
   * - timing round: extraction, TT timing, clock balance and repair
     - 3
   * - timing round: detailed route
     - 24.4
   * - final stage and GDS
     - 6
   * - sign-off run
     - 16
   * - own checks
     - 11
   * - views (after the fix) and their check
     - 8

About three hours in all, against route-11's five hours to the middle of the last detailed route. The same stages up to the routed database took half route-11's time on the same thread count; the machine was otherwise idle here, and the figures came out the same. The two ECO routes took 25 minutes each, against route-11's 64 for the first round, because the first round changed 64 cells and reopened 109 nets (route-11: 104 resized leaves, ten splits and 79 hold buffers). The first attempt of the ECO round and its timing round took another 40 minutes and are not counted.

What it shows, and what is left
-------------------------------

- The current RTL and floorplan reach SIGNOFF PASS with every own check passing, from a clean checkout with an empty build folder and the ECO stage on.
- The build was not one ``make signoff`` at one commit: the stages up to the routed database ran at commit 427eb61, the rest at 01b82dc, and the views after the three fixes above. ``make signoff THREADS=14`` at commit 5b4668a in the same checkout then took every stage as built (no database was rewritten) and ran the sign-off run (SIGNOFF PASS, 28 checks, ``runs/signoff.csv`` unchanged), every own check and the views (all pass) without a failure. One ``make signoff`` from an empty build folder was not run.
- Margins are small: setup +7.9 ps, hold +5.1 ps, clock-pin slew 1.7 ps under its limit, skew 4.2 ps under the plan's budget, and the hot spot's second tile at 97% of the first.
- The part of a split leaf that keeps its driver came out of its reroute slower in both attempts (60.2 to 68.7 ps, 56.1 to 58.3 ps at TT). The split relieves the far pins but leaves the remaining part as wide as before on its side; the tree's leaf clusters of up to 60 um are the cause, and were not changed.
- One hold buffer (``hold15427``, BUFx2) drives bank 0's ``ce_in``. The plan counts the SRAM inputs in the hold budget and taps the SRAM clock pins early so that those inputs need no hold delay; route-10 had none there. The layout check counts it and passes, since its limit is the area share.

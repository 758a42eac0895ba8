route-11: the write data per bank pair, from a clean checkout
=============================================================

Route-11 is ``make signoff THREADS=14`` in a clean checkout of commit fe04acd with an empty build folder. Its flow inputs are those of commit b94f356, which holds the write data once for each bank pair and blocks the gaps between SRAM pairs by default (run trial-3); the commits after it change the layout picture's legend and records only. It is the first run of the current flow, clock balance step included, from a clean checkout with nothing reused. It did not reach the final layout (see the last section).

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
     - 1.70%
   * - global route
     - +9.6 ps
     - +14.2 ps
     - 269.8 to 323.3 ps, spread 53.5 ps
     - 87,809, 3.81%
   * - detailed route (100.5 minutes, 0 violations), extracted
     - -5.6 ps
     - +3.9 ps
     - 248.9 to 307.2 ps, spread 58.3 ps
     - 87,809, 3.81%
   * - first ECO round, on its estimate of the split and resized clock nets
     - +15.2 ps
     - +5.2 ps
     - 248.9 to 305.5 ps, spread 56.6 ps
     - 87,905, 3.86%
   * - first ECO round, routed (63.6 minutes, 0 violations) and extracted
     - -6.8 ps
     - -14.7 ps
     - 249.1 to 320.6 ps, spread 71.5 ps
     - 87,905, 3.86%
   * - timing round with clock balance
     - +5.0 ps
     - +5.1 ps
     - 255.4 to 315.9 ps, spread 60.6 ps
     - 88,017, 3.93%

The timing round's figures are the flow's own, on the extracted first-round layout with the round's changes estimated; the final figures are sign-off's, below.

Clock tree
----------

The first ECO round repaired the clock-pin slew at SS against 50 ps on an estimate of the clock wires. It sized 104 leaf buffers from BUFx16f to BUFx24, most of them in sibling groups below the lane 0 and lane 1 leaves of ``clk_regs``, and split ten leaves onto new buffers (``clkbuf_eco_1`` to ``clkbuf_eco_10``, one leaf of lane 0 and nine of the accumulator file), which left 9 clock pins over 50 ps at SS on its estimate. On its estimate the spread was 56.6 ps; extracted after routing it was 71.5 ps, from 249.1 to 320.6 ps, and the latest registers were rows of accumulator entry 1 below the BUFx24 leaves of ``g_entry[1].entry_clk``. Route-10 had found the same effect on fewer leaves: at these loads a BUFx24 leaf clocks its registers later than a BUFx16f.

The clock balance step of the timing round took 14 buffers back one size in three steps (``clkbuf_eco_3`` and ``clkbuf_eco_4``, ten leaves of ``g_entry[1].entry_clk`` from BUFx24 to BUFx16f, and the two buffers below the drain's slot gate from BUFx16f to BUFx12)::

    clock balance, round 1: 249.1 to 320.6 ps at SS, spread 71.5 ps, 142 clock pins over 50 ps
    clock balance, round 2: 249.1 to 315.9 ps at SS, spread 66.8 ps, 142 clock pins over 50 ps
    clock balance, round 3: 252.4 to 315.9 ps at SS, spread 63.6 ps, 142 clock pins over 50 ps
    clock balance, round 4: 255.4 to 315.9 ps at SS, spread 60.6 ps, 142 clock pins over 50 ps
    clock balance: no step narrows the spread

It stopped at 60.6 ps on the flow's estimate, above its own aim of 55 ps, because none of the steps that it tries (one size up or down on the two buffers above the latest pin or on its leaf with its siblings, one size down on the three buffers above the earliest pin) narrowed the spread by 0.3 ps or more within its limits. The step sizes; it does not split or move a net, and the late tail after this run's first round is wider than route-10's.

Hot spot
--------

This run placed the design that trial-3 judged with the gaps blocked, at fourteen threads: setup +25.6 ps at SS with ideal clocks, the same figure as trial-3's four-thread placement.

After the run was stopped, the hot-spot script (``scripts/power_map.py``, as ``make check-hotspot`` calls it, with the limit of 20 um and 4 threads) ran on the first ECO round's routed database with its extraction (``5_3_eco.odb``, ``5_3_eco.spef``), the last routed and extracted layout of the run. It differs from a final layout by the timing round's 14 resized clock buffers, its 112 added cells and fill. Its lines::

    hot spot: tile (52.2,92.2)-(62.2,102.2) 3707.3 mW/mm2, 5.5 um from the keep-out edge (0.5 um from the tile's edge); limit 20 um: PASS
    standard cells 32.45 mW, mean 824.4 mW/mm2 over the core; SRAMs 23.93 mW, not mapped
    1    (52.2,92.2)-(62.2,102.2)         3707.3   0.371    350        5.5      0.5  u_host_rx 47%
    2    (82.2,82.2)-(92.2,92.2)          3588.2   0.359    224       22.8     15.8  u_ingest 72%
    3    (112.2,102.2)-(122.2,112.2)      3171.7   0.317    380       46.8     41.8  clock tree 30%

The hottest tile lies 0.5 um below the keep-out's south-west corner, in the ``host_rx`` and ingest logic north of the SRAM row, as at placement, and the write-data repeaters in the channels are no longer among the hottest five. The margin is small: the second tile, ingest logic 22.8 um away, is at 97% of the first, so a few cells of the timing round could change the order. The map is ``route-11/power_map_eco1.png``. The final layout was not measured.

Run time
--------

The stages' outputs are dated in the build folder; the run started at 11:49 and ran on 14 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, power grid
     - 5
   * - placement and scan chains
     - 21
   * - clock tree
     - 6
   * - global route with repair
     - 37
   * - detailed route
     - 101
   * - first ECO round: extraction, clock and timing repair (8), detailed route (64)
     - 72
   * - timing round: extraction, clock balance and repair
     - 5
   * - timing round: detailed route, stopped unfinished
     - 57

The first ECO round's detailed route took 64 minutes, where route-10's timing round, which changed 19 clock buffers and 33 hold buffers, routed in 28.8 minutes. Here the first round resized 104 leaf buffers, split ten leaves and added 79 hold buffers, and the router's first pass over the changed nets left 2,938 violations to clear (``DRT-0199``). With the sign-off run, the own checks and the views after it, one clean-checkout build would take over six hours on this machine: the stages above took five hours and were not finished.

Not done
--------

The run was stopped in the timing round's detailed route, after 57 minutes and three optimization passes (947, 164 and 152 violations left, ``DRT-0199``), since the final stage, the sign-off run and the checks after it could no longer end within its session. It has therefore no final layout: no extraction of the timing round, no GDS, no sign-off run, no own checks on the final layout (layout, skew and insertion, floorplan and scan, four-state run, scan shift simulation, hot spot) and no views, and ``runs/signoff.csv`` still holds route-10's figures. The figures above after the first round are the flow's own, not sign-off's.

What it shows:

- The current RTL and floorplan route globally without overflow, and the first two detailed routes ended with 0 violations. Setup and hold were met by about 5 ps at the end of each ECO round in the flow's own timing.
- The clock spread of the timing round, 60.6 ps on the flow's estimate, is over the plan's 60 ps. The cause is the first round's clock-pin slew repair, which sized 104 leaves up to BUFx24, and the balance step's reach (one size step on a few named buffers), which took back 14. The fix belongs in the first round's clock repair, which should prefer a split to a larger leaf where a BUFx24 clocks its registers later; it was not tried.
- A clean-checkout build would take over six hours on this machine, longer than this run had. The first ECO round's detailed route took 64 minutes, and the timing round's had run for 57 when it was stopped.

Not measured here: the hot spot of the final layout. On the first ECO round's routed layout it passes at 5.5 um, with the second tile at 97%.

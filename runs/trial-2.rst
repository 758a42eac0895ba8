trial-2: no cells in the gaps between SRAM pairs, to global routing
===================================================================

The flow of commit 3f0639c with one change to the floorplan: hard placement blockages over the three gaps between SRAM pairs (each 20.4 um wide, from the core's south edge to the top of the SRAM row), and the rows cut there, so that no cell, tap or end cap stands in them. The gaps face the SRAMs' backs and hold no SRAM pin. ``make place THREADS=4``, ``make cts THREADS=4`` and ``make grt THREADS=4`` ran in a checkout of its own with an empty build folder, beside run route-9, and ``scripts/power_map.py`` ran on the placed database (as ``make hotspot-place`` does). The change is committed as the flow setting ``PAIR_GAPS`` (``flow/floorplan.tcl``), off by default, because no run has taken it past global routing.

Why
---

In route-8 the placer filled the gaps with lane registers. On route-8's final layout the gap between banks 3 and 4 held 394 registers, 188 of them in its south half, with a mean clock arrival of 289.4 ps at SS against 269.9 ps for the registers north of the row, and the latest 150 register clock pins hung on leaves in that gap behind the level-4 net ``clknet_4_2``, whose wire from its driver at (90.0, 76.8) um took 30 to 46 ps to reach the leaves. Before the ECO stage, on route-8's extracted routes, the same gap held the latest pins at up to 416 ps. The skew budget has been missed at this cause in every run since route-3.

First attempts
--------------

- Blockages alone: legalization after placement stopped with ``[ERROR DPL-0036] Detailed placement failed`` on 10 repair buffers (``wire12092``, ``place9426`` and others) that ``repair_design`` had put on wires across a gap. The detailed placer's reach is 500 sites and 100 rows (27 um), less than the way out of the gap's south half.
- Blockages and a reach of 400 rows: ``[ERROR DPL-0033] detailed placement checks failed`` with ``[WARNING DPL-0004] Placed in rows check failed (1872)``: the taps and end caps that ``tapcell`` had put in the gaps overlapped the blockages.
- Blockages, rows cut at the gaps, and a reach of 400 rows: placement legalized every cell (largest move 29.3 um). This is the committed form.

Results against run route-9 (the same scripts without the change)
------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - trial-2
   * - setup at SS after placement (ideal clocks)
     - +11.7 ps
     - -3.1 ps
   * - ``clk`` register latency at SS after the tree (placement estimate)
     - 257.1 to 310.4 ps, spread 53.3 ps
     - 270.3 to 316.2 ps, spread 46.0 ps
   * - ``clk`` register latency at SS after global routing (global-route estimate)
     - 262.8 to 432.3 ps, spread 169.5 ps
     - 274.2 to 329.9 ps, spread 55.8 ps
   * - worst hold at FF before the global-route stage's hold repair
     - -100.2 ps
     - -7.4 ps
   * - setup at SS, hold at FF after global routing
     - +4.4 ps, +10.4 ps
     - +5.0 ps, +14.6 ps
   * - hold buffers after global routing
     - 6,314 (4.10% of cell area)
     - 6,150 (4.00%)
   * - cells after global routing
     - 85,767
     - 85,722
   * - global-route overflow
     - 0
     - 0
   * - hottest tile on the placed layout (TT, workload)
     - 2,618 mW/mm2 in the ``host_rx`` input stage, 38.6 um from the keep-out (route-5's placement, the same as route-9's)
     - 3,451 mW/mm2 in the write-data repeaters between banks 4 and 5, 98.0 um from the keep-out
   * - hottest tile within 20 um of the keep-out, placed
     - 91% of the hottest
     - 67% of the hottest

Diagnosis
---------

The clock tree is where the change was aimed, and at global routing its spread fell from 169.5 to 55.8 ps, within the plan's 60 ps before any ECO clock work. The latest pin moved from 432.3 to 329.9 ps. The global-route stage's hold repair started from -7.4 ps instead of -100.2 ps, since the lane registers' clocks no longer arrive late behind long wires.

The hot spot moved the wrong way. The lane 0 registers that left the gaps went to the band north of the row and into the pin channels, and the write-data repeaters in the channels between banks 0 and 1 and between banks 4 and 5 are now the four hottest tiles (``runs/trial-2/power_map_placed.png``). The tile beside the keep-out fell from 91% to 67% of the hottest. The write-data bus reaches all eight SRAMs with repeater chains down the pin channels, and these chains set the hot spot whatever the placement of the datapath.

Setup after placement fell by 14.8 ps, and the global-route stage recovered it (+5.0 ps).

Not run: detailed routing, the ECO rounds and sign-off. The trial stopped at global routing because route-9's routing stages held the machine's memory (two detailed routes do not fit side by side). The layout picture of the placed trial is ``runs/trial-2/placed.png``; its legend names every hatched area as the keep-out, although the three tall ones are the gap blockages.

Next
----

A full run with ``PAIR_GAPS = 1`` from a clean checkout, judged on skew and insertion at SS, setup and hold after extraction, and the hot spot. The hot spot needs its own change at the write-data bus, where placement alone has not moved it in four runs.

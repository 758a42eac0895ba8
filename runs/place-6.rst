place-6: placement regions for the datapath cluster, and the tree settings
==========================================================================

Route-3's netlist (synthesized from the same RTL) placed with the new floorplan regions, in a work folder outside the repository, on 4 threads. The regions script and the placement script are those of commit 7d3eb02, except that this run repaired without the 20% slew and capacitance margins that the commit adds after global placement. The tree experiments below started from this placement.

Route-3 had the sensor keep-out at the west edge of lane 1, lane 0's flops in the SRAM channels and the accumulator file over the east half of the core. The flow set no region.

Regions
-------

The cone of each logic cell was traced forward to the registers that it reaches, and the cell was given to the unit of those registers (``flow/regions.tcl``).

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - synthesized area
     - region (um, die coordinates)
   * - cluster: lanes past their input stage, accumulator file
     - 40,754
     - 5,115 um2
     - 34.16 to 145.16 east, 87.16 to 164.16 north
   * - drain
     - 7,954
     - 955 um2
     - 145.16 to 245.16 east, same band
   * - ingest strip (reserved, no region)
     -
     - 1,506 um2
     - 32 um wide at the west edge

Global placement reported the cluster at 82.2% of its region (6,839 um2 with scan flops and padding), the drain at 18.9% and the rest of the core at 57.5%. The first attempt left the regions in place for legalization, and the detailed placer failed on 2,004 repair buffers (DPL-0036), because it keeps every cell outside a group out of the group's region. The regions are now removed after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 placed
     - place-6
   * - setup WNS at SS, ideal clocks
     - +11.7 ps
     - +17.2 ps
   * - worst path
     -
     - ``par_tready`` to ``u_drain.out_data[93]``
   * - design area
     - 
     - 22,021 um2, 56% of the core

The picture (``place-6/units.png``) shows lanes 0 and 1 around the keep-out and the accumulator file east of them. The drain is spread over its wide region. Ingest and the register block lost their places to the cluster: the register block took the ingest strip, and ingest went into the SRAM channels.

Three variants were stopped in global placement. The first had a region each for ingest, the lanes, the accumulator file and a 24 um drain strip at the east edge. The lanes region's overflow stayed above 0.9 while the others fell, and the wire length grew from 0.84 to 4.8 m by iteration 486. The second had one cluster region with the drain strip, and the third the four regions at a target density of 0.72. Both went the same way (in the second, the density penalty reached 8e22 by iteration 2,900). A fourth variant had the cluster region alone, so that the drain, the register block and the ring node could use the north-east. It stopped in global placement with GPL-0307 (divergence) at iteration 340, so the two-region version was kept. Its drain region keeps other cells out of most of the north-east, which crowds the SRAM channels (run route-4).

Hot spot
--------

``scripts/power_map.py`` on this placement (gate-level workload, 3,000 cycles, TT, ideal clocks, wires estimated from placement):

::

    hot spot: tile (152.2,42.2)-(162.2,52.2) 3049.1 mW/mm2, 103.0 um from the keep-out edge (96.1 um from the tile's edge); limit 20 um: FAIL
    hottest tile within 20 um of the keep-out: (62.2,122.2)-(72.2,132.2) 2769.1 mW/mm2, 91% of the hot spot

The hottest tiles are in the channel between banks 4 and 5. They hold the repair buffers (BUFx5) that carry the SRAM write data from ingest to the banks. That bus changes on most cycles and drives eight banks across the row. The hottest tile of the datapath is lane 0's, 4.5 um north of the keep-out. On route-3's final layout the same script found the hottest tile in the same channel (3,877 mW/mm2, 93.7 um away), with the lane tile beside the keep-out at 87% of it. So the regions moved the datapath's peak to the keep-out, but the write-data repeaters in the channels stay hotter.

Tree settings
-------------

Each setting was tried on this placement with the tree script's own steps up to the port buffer, without repair. Latency is the latest rising arrival at SS at the ``clk`` register clock pins (8,648 registers), with wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - setting
     - min
     - median
     - max
     - spread
   * - LVT, stock clustering (route-3's)
     - 312.6
     - 351.8
     - 384.4
     - 71.8
   * - with ``-delay_buffer_derate 0`` or ``-balance_levels``
     - 312.6
     - 351.8
     - 384.4
     - 71.8
   * - leaf clusters of 16 within 24 um
     - 302.3
     - 351.1
     - 375.7
     - 73.4
   * - leaf clusters of 30 within 60 um
     - 333.2
     - 356.9
     - 379.6
     - 46.4
   * - ``-no_insertion_delay``
     - 281.8
     - 325.2
     - 479.9
     - 198.1
   * - SLVT, leaf clusters of 30 within 60 um
     - 291.1
     - 311.3
     - 335.8
     - 44.7
   * - SLVT, clusters of 30 within 60 um, BUFx16f root
     - 272.9
     - 294.2
     - 315.6
     - 42.7

Without insertion-delay balancing, the accumulator rows behind their four clock gates (528 sinks each) arrive at 432 to 480 ps and the free registers at 282 to 337 ps. The gated branches set the pace, and the tree builder delays the free registers to meet them. Larger leaf clusters take one level off the register tree and narrow the spread. SLVT buffers take about 40 ps off every level. The last row went into ``flow/cts.tcl``.

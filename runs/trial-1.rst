trial-1: first full-size synthesis and floorplan
================================================

``make place THREADS=8`` ran on the first complete RTL at ``ACC_SLOTS = 4``.

Synthesis (``build/flow/reports/synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 77,212
   * - buffers and inverters
     - 13,184
   * - logic cells (buffers and inverters aside)
     - 64,020
   * - flops
     - 8,729
   * - SLVT cells
     - 7,585 (9.8%)
   * - area, cells and macros
     - 20,407 um2, of which 11,236 um2 is SRAM

The logic cell count is above the 50,000 that the specification estimates even at four slots, so ``ACC_SLOTS`` stays at 4, the lowest value in the allowed range and the one nearest 50,000. It is raised only if a throughput run fails, and none does.

Floorplan (``build/flow/reports/floorplan.txt``): core 241.8 um by 161.2 um at 0.529 utilization, SRAM pairs flush with the south edge, channel 12.0 um, sensor keep-out centred at (62.6, 109.6) um.

Placement ended at 54% design utilization (21,088 um2) with a setup WNS of -77.1 ps and a TNS of -23,902 ps at SS (``build/flow/reports/place.txt``), before scan flops, clock tree and the re-read of the SDC. The worst paths have not been read yet.

Before this run the flow had been tried only on a partial top, whose placed WNS of -382 ps says nothing about this design. Timing estimates of the parity path units alone, from synthesis and rough placement, showed the scheduler's age-ordered bank pick about 400 ps over the period and the drain's guard compare about 140 ps over. Those two paths are the next RTL work.

Not run: clock tree, routing, sign-off beyond ``lock``, ``design``, ``bench`` and ``mutants``.

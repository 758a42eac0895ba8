place-2: critical paths shortened in the RTL
===========================================

Run ``make place THREADS=4`` at commit 7716532, with the functional SDC and before scan flops, as trial-1 was.

Trial-1's placed database had 816 failing endpoints. They were grouped by unit, and the worst path of each group was read.

.. list-table::
   :header-rows: 1

   * - group (trial-1)
     - endpoints
     - worst (ps)
     - cause
   * - lane coefficient multiples
     - 47
     - -66.6
     - context bit, profile select, 1,024-bit coefficient mux and the shifted multiples in one cycle
   * - drain output tuple
     - 183
     - -64.3
     - entry select, 128-bit CRC, prediction compare and guard poisoning in one cycle
   * - ingest application-tag code
     - 423
     - -50.9
     - coefficient mux and GF multiply after the sector check register
   * - scheduler slot count
     - 2
     - -37.8
     - the drain's take decision feeding the count
   * - descriptor queue
     - 100
     - -35.0
     - ``desc_valid`` through the push logic at 470 ps input delay
   * - drain output data
     - 81
     - -26.2
     - the push decision on the enable of 192 output flops

The fixes are in commit 7716532. The lanes and the tag check select their coefficient column one stage earlier. Each accumulator entry keeps the CRC of its row 0, which is linear in the merged products, so the drain adds only the seed's part and compares 16 bits. The output data registers load whenever they may, since their valid flops say what they hold. The scheduler sees a freed entry one cycle later. The descriptor port lands in an input register. All eleven bench runs pass with unchanged figures (stripe_cycles 1005.3, parity_latency_cycles 7).

.. list-table::
   :header-rows: 1

   * - figure
     - trial-1
     - place-2
   * - cells (synthesis)
     - 77,212
     - 78,865
   * - logic cells (buffers and inverters aside)
     - 64,020
     - 64,479
   * - flops
     - 8,729
     - 8,942
   * - placed utilization
     - 54%
     - 54% (21,158 um2)
   * - setup WNS at SS
     - -77.1 ps
     - -17.2 ps
   * - setup TNS at SS
     - -23,902 ps
     - -471 ps

The worst path is now the scheduler's age-ordered bank pick, from ``u_ingest.wr_valid`` to ``u_scheduler.need``, about 30 gates deep.

The core grew to 243.4 um by 162.3 um with the cell count. The picture ``units.png`` (made by ``make picture``) draws the flops of each unit in its own colour over the other cells in grey. The lanes (red) spread into the SRAM channels and the accumulator file (orange) lies east of the keep-out rather than around it, so the plan's cluster is not what the placer chose. Nothing in the flow steers units yet.

Not run: scan flops, clock tree, routing. This run used the functional SDC, which holds the scan controls constant.

route-1: first routed database
==============================

Commit cc4b07f of the flow with the clock tree, routing and finishing stages of commit 85e6c75, run stage by stage under ``build/flow``: placement (WNS +4.3 ps), ``make grt THREADS=6`` (13.5 min for the tree and global route), ``make route THREADS=8`` (45 min), then ``flow/finish.tcl`` and ``flow/gds.py`` (5 min).

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - final, extracted
   * - setup WNS at SS
     - +1.7 ps
     - +0.0 ps
     - -6.0 ps (TNS -6.0)
   * - hold WNS at FF
     - +5.0 ps
     - +4.5 ps
     - -10.0 ps (TNS -47.4)
   * - cells
     - 84,273
     - 84,791
     - 84,791
   * - hold buffers (share of cell area)
     - 2,858 (1.87%)
     - 3,055 (1.98%)
     - 3,055 (1.98%)
   * - SLVT share of cells
     - 2.6%
     - 2.6%
     - 2.6%
   * - clk insertion at SS, min to max
     - 332 to 416 ps
     - 340 to 463 ps
     - 309 to 435 ps

Global route ended with no overflow on any layer (M2 51%, M3 44%, M4 36%, M6 32%, M5 18%, M7 4% used). The detailed router ended with 0 violations after three optimization passes, 772 mm of wire, on M2 to M7. Every SRAM clock pin leads the earliest flop that drives its inputs, by 33 to 52 ps at SS and 21 to 25 ps at FF, and no hold buffer drives an SRAM input.

The project's layout check (``make check-layout``) passed keep-out, signal layers, supply layers, utilization (57.1%), SLVT share (2.6%) and hold-buffer share (2.0%), and failed the clock budgets: skew 125.5 ps against 60 ps and insertion 434.7 ps against 350 ps. The flow's own drop analysis, fed by the default power, read 6.3% on VDD and 5.6% on VSS, over the 2.5% limit.

This database has two faults that later commits mend, so it serves as a trial:

- The pins straddled the die edge by 0.1 um, which sign-off's routing check counts as outside the die (commit 1310098).
- Synthesis had split the ports into single bits, so sign-off's gate-level bench, power and drop runs could not bind the final netlist to the RTL's ports (commit e7359f1 keeps them as buses).

A whole ``signoff run`` on it was started and stopped after eight minutes to free memory for the next route. By then lock, size, design, bench, coverage and mutants had passed, structure, antenna, equiv, placement and lvs had passed all but a stale pending row, gatesim, power and ir had failed on the split ports, and crossings had listed the bridge and reset crossings with no entry. The crossing entries are in the sign-off configuration since commit 85e6c75.

route-2: routed GDS and the first whole sign-off run
====================================================

The flow of commit 1310098 (pins inside the die, north pins on M5) with the stages of commit 85e6c75, under its own build folder: ``make grt THREADS=5`` and then ``make gds THREADS=9``. It reused the synthesized netlist of place-5, whose ports were still split into single bits.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
     - global route
     - final, extracted
   * - setup WNS at SS
     - +28.5 ps (ideal clocks)
     - +2.1 ps
     - +2.1 ps
     - -25.4 ps (TNS -100.3)
   * - hold WNS at FF
     - not timed
     - +5.0 ps
     - +5.0 ps
     - -4.8 ps (TNS -20.2)
   * - cells
     - 78,329 synthesized
     -
     -
     - 84,697
   * - hold buffers (share of cell area)
     -
     -
     -
     - 3,043 (1.97%), none on an SRAM input
   * - SLVT share of cells
     - 9.8% after synthesis
     -
     -
     - 2.6%
   * - clk insertion at SS, min to max
     -
     - 336 to 431 ps
     -
     - 314 to 464 ps

Global route ended with no overflow. Detailed routing took 48.9 min on 9 threads and ended with 0 router violations and 755 mm of wire on M2 to M7. Routing and GDS from the tree on took 55 min.

``signoff run signoff/ec_engine.toml --record`` ran whole, in every mode at SS, TT and FF, in 19 minutes. It wrote ``runs/signoff.csv``, the figures that its record check compares later. The pending rows were then brought in line with the result:

::

    PASS  lock, size, design, bench, coverage, mutants, constrained, exceptions, sdc
    PASS  goals                        stripe cycles 1005.3, parity latency 7
    FAIL  antenna, structure, crossings, equiv, grid, lvs, placement, macros,
          parasitics, corners, drc, routing
                                       (each only on a stale pending row: nothing fails under it)
    FAIL  record                       first recording (stale pending row); runs/signoff.csv written
    OPEN  gatesim, power, ir           the final netlist lacks the RTL's bus ports
    OPEN  electrical                   119 pins over the 0.32 ns slew limit at SS, worst 0.379 ns
    OPEN  slack                        setup/func/SS -25.4 ps, 20 of 19,031 endpoints (lane products);
                                       hold/FF -4.8 ps in every mode, 12 endpoints (lane scan inputs)
    OPEN  clocks                       one clock pin at 85.5 ps slew at TT (limit 60); port skew passes
    OPEN  rtl                          the 8 bits of u_stripe_buffer.bank_addr[1] are named
                                       bank_addr[0][10..17] in the netlist; equiv passes

The routing check found no open, short or rule marker and no wire or pin outside the die. DRC ran the kit's deck on 85 of the die's 425 windows and found nothing beyond the 16 rule classes that stock blocks break too. LVS traced the GDS's metal and vias to the cells' pins, with the SRAMs taken as their LEF pins, since ASAP7 has no LVS deck and the fakeram no layout.

The project's layout check passed keep-out (cells and M1 to M4 wiring), signal layers (nothing above M7), supply layers, utilization (57.1%), SLVT share (2.6%) and hold-buffer share (2.0%), and failed the clock budgets: skew 150.0 ps at SS against 60 ps, insertion 464.1 ps against 350 ps.

Causes and next steps:

- The split ports came from ``splitnets -ports`` in synthesis. Commit e7359f1 keeps the ports as buses, and placement with it (WNS +19.0 ps, chains stitched, early and floorplan checks pass) was run. The routed flow with it has not been run.
- Setup at the final stage is 27 ps worse than at global route, on the lanes' product registers, and hold at FF misses by 4.8 ps on scan inputs next to each other in the lanes. These are for a scripted ECO on the routed database, which the flow does not have yet.
- The clock tree's insertion and spread are larger than the plan's budgets. The cause has not been read from the tree yet.

``units.png`` is the final layout, drawn as the placed pictures are.

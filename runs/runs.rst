Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - trial-1
     - see record
     - placement
     - -77.1
     - -23,902
     - not run
     - not run
     - not run
     - 20,407 um2 synthesized (cells and macros)
   * - place-2
     - 7716532
     - placement (no scan)
     - -17.2
     - -471
     - not run
     - not run
     - not run
     - 21,158 um2 placed (54%)
   * - place-3
     - 1909c3c
     - placement with scan
     - -94.4
     - -8,268
     - not run
     - not run
     - not run
     - 22,041 um2 placed (56%)
   * - place-4
     - 29a7753
     - placement with scan
     - -43.9
     - -43.9
     - not run
     - not run
     - not run
     - 21,936 um2 placed (56%)
   * - place-5
     - b88de07
     - placement with scan
     - +27.7
     - 0
     - not run
     - not run
     - not run
     - 21,987 um2 placed (56%)
   * - route-1
     - cc4b07f
     - routed (trial, pins over the die edge)
     - -6.0
     - -6.0
     - -10.0 ps at FF
     - 0
     - 0 router violations
     - 84,791 cells, 57.1%
   * - route-2
     - 1310098
     - routed, GDS, whole sign-off
     - -25.4
     - -100.3
     - -4.8 ps at FF
     - 0
     - 0 router violations, DRC pass
     - 84,697 cells, 57.1%
   * - route-3
     - 8ad26e9
     - routed, GDS, whole sign-off from a clean checkout (ECO stage stopped, finished without it)
     - +9.2
     - 0
     - -3.2 ps at FF
     - 0
     - 0 router violations, DRC pass
     - 87,166 cells, 57.5%
   * - place-6
     - 7d3eb02 (scripts), route-3's netlist
     - placement with the datapath regions
     - +17.2
     - 0
     - not run
     - not run
     - not run
     - 22,021 um2 placed (56%)
   * - route-4
     - 7d3eb02
     - global route with the regions, stopped with overflow
     - +0.9 after the tree
     - not read
     - +5.0 ps at FF after the tree
     - not removed after 38 extra iterations
     - not run
     - not read
   * - route-5
     - 7d3eb02
     - routed, ECO, GDS; sign-off lost with the machine
     - +4.1
     - 0
     - -9.2 ps at FF, 1 endpoint
     - 0
     - 0 router violations, DRC not run
     - 85,826 cells
   * - route-6
     - ec440f7
     - detailed route (stopped twice), global-route figures as route-5
     - +4.4 at global route
     - 0
     - +10.4 ps at FF at global route
     - 0
     - not reached
     - 85,767 cells at global route
   * - release-1
     - a135ab6 (built), ef4155e (release sign-off)
     - routed, ECO, GDS, whole sign-off
     - +3.2
     - 0
     - -3.1 ps at FF, 1 endpoint
     - 0
     - 0 router violations, DRC pass
     - 85,787 cells, 57.1%
   * - route-7
     - 1bb77ad (through detailed route), 029cfdb (ECO stage to GDS)
     - routed, ECO, GDS, whole sign-off
     - -21.1
     - -21.1
     - -2.5 ps at FF, 7 endpoints
     - 0
     - 0 router violations, DRC pass
     - 85,852 cells, 57.1%
   * - route-8
     - 7b07ecb (ECO timing round to GDS, on route-7's build)
     - routed, two ECO rounds, GDS, whole sign-off
     - +16.2 in the final report, met in sign-off
     - 0
     - met
     - 0
     - 0 router violations, DRC pass
     - 85,885 cells, 57.1%
   * - route-9
     - 3f0639c (clean checkout, empty build folder)
     - routed, two ECO rounds, GDS, whole sign-off
     - +16.2 in the final report, met in sign-off
     - 0
     - met
     - 0
     - 0 router violations, DRC pass
     - 85,885 cells, 57.1% (layout identical to route-8's)
   * - route-10
     - 45ef77e (clock balance in the timing round, on route-9's build)
     - routed, two ECO rounds, GDS, whole sign-off
     - +5.4 in sign-off
     - 0
     - +5.0 ps at FF
     - 0
     - 0 router violations, DRC pass
     - 85,885 cells, 57.1%
   * - trial-2
     - 3f0639c with the gaps between SRAM pairs blocked (``PAIR_GAPS = 1``)
     - global route (record in ``trial-2.rst``, made the default after trial-3)
     - +5.0
     - 0
     - +14.6 ps at FF
     - 0
     - not run
     - 85,722 cells
   * - trial-3
     - 1e4ce92 with the write data held per bank pair (b94f356), gaps open and blocked
     - placement (record in ``trial-3.rst``)
     - +31.2 open, +25.6 blocked
     - 0
     - not run
     - not run
     - not run
     - 80,134 cells synthesized, 53.5%
   * - route-11
     - fe04acd (clean checkout, empty build folder; flow inputs of b94f356)
     - both ECO rounds' repair; stopped in the last detailed route (record in ``route-11.rst``)
     - +5.0 in the flow's own timing after the timing round
     - 0
     - +5.1 ps at FF, flow's own timing
     - 0
     - 0 router violations after the first two detailed routes
     - 88,017 cells
   * - route-12
     - 427eb61 to the routed database, 01b82dc from the ECO stage to the sign-off run, 1a0fa49 for the views (clean checkout, empty build folder)
     - SIGNOFF PASS, 28 checks; own checks pass (record in ``route-12.rst``)
     - +7.9
     - 0
     - +5.1 ps at FF
     - 0
     - 0 router violations, DRC pass on 85 of 425 windows
     - 87,880 cells, 57.7%
   * - route-13
     - 71c3a12 (clean checkout, empty build folder, one ``make signoff``)
     - SIGNOFF PASS, 28 checks, and the release bars (29); own checks pass; release 1.1 (record in ``route-13.rst``)
     - +10.6
     - 0
     - +0.5 ps at SS, +0.9 ps at FF
     - 0
     - 0 router violations, DRC pass on 85 of 425 windows
     - 87,891 cells, 57.7%
   * - route-14
     - ba7cc2a (clean checkout, empty build folder) to the GDS; 978c28a from the ECO timing round, then ``make signoff`` (record in ``route-14.rst``)
     - SIGNOFF PASS, 28 checks, and the release bars (29); own checks pass but for utilization (60.04%) and the views' ``ring_out_valid`` clock-to-output (+6.1 ps); release 1.2
     - +6.8
     - 0
     - +1.2 ps at FF, +21.1 ps at SS
     - 0
     - 0 router violations, DRC pass on 85 of 425 windows
     - 95,097 cells, 60.0%
   * - route-15
     - 11892c7 (clean checkout, route-14's build folder copied, synthesis kept) to the first ECO round; c6b9563 for the timing round, 5214f90 for its second pass and ``make signoff`` (record in ``route-15.rst``)
     - SIGNOFF PASS, 28 checks, and the release bars (29); own checks pass but for the ``clk`` spread (65.2 ps) and the hot spot (22.8 um); release 1.3
     - +5.0
     - 0
     - +4.8 ps at FF, +22.0 ps at SS
     - 0
     - 0 router violations, DRC pass on 85 of 425 windows
     - 90,419 cells, 59.2%
   * - route-16
     - 2395275 (clean checkout, empty build folder), one ``make signoff`` from synthesis to the own checks (record in ``route-16.rst``)
     - SIGNOFF PASS, 28 checks, and the release bars (29); own checks pass but for the hot spot (22.8 um); release 1.4
     - +6.3
     - 0
     - +5.5 ps at FF, +26.8 ps at SS
     - 0
     - 0 router violations, DRC pass on 85 of 425 windows
     - 90,129 cells, 59.1%
   * - route-17
     - 62dc363 (clean checkout, empty build folder), one ``make signoff`` from synthesis to the own checks and views (record in ``route-17.rst``)
     - SIGNOFF PASS, 28 checks, and the release bars (29); every own check passes (hot spot 8.7 um); release 1.5
     - +7.6
     - 0
     - +4.1 ps at FF, +30.1 ps at SS
     - 0
     - 0 router violations, DRC pass on 85 of 425 windows
     - 89,632 cells, 59.0%

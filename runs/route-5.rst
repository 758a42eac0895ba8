route-5: no regions, SLVT tree, ECO stage on, to GDS (sign-off lost)
====================================================================

``make grt THREADS=8 PLACE_REGIONS=0`` and then ``make signoff THREADS=14`` in a fresh clone at commit 7d3eb02 with an empty build folder. It ran the flow of route-4 without the datapath regions: the SLVT clock tree with leaf clusters of 30 within 60 um, the 20% slew and capacitance margins in every pre-route repair, and the ECO stage on. The machine that ran it was replaced while the sign-off run was in its gate-level simulations, and the build folder went with it. The figures below were read off the stage logs and reports while the run went on. There is no ``signoff --record`` row, no picture and no hot-spot map of it, and the views were not written.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
     - global route
     - routed, extracted (ECO start)
     - final (after the ECO)
   * - setup worst slack at SS
     - +11.7 ps (ideal clocks)
     -
     - +4.4 ps
     - +7.3 ps
     - +4.1 ps
   * - hold worst slack at FF
     - not timed
     -
     - +10.4 ps
     - +5.4 ps
     - -9.2 ps, 1 endpoint (TNS -14.7 ps)
   * - clk arrival at SS, min to max
     -
     - 257.1 to 310.4 ps (spread 53.3)
     - up to 432 ps (spread 169.5)
     - up to 416 ps (spread 172)
     - 244.3 to 406.9 ps (spread 162.6)
   * - clk arrival at FF, min to max
     -
     - 144.9 to 193.2 ps
     -
     -
     - 137.0 to 233.3 ps
   * - hold buffers (share of cell area)
     -
     -
     - 6,314 (4.10%)
     -
     - 4.10%
   * - cells
     -
     -
     -
     -
     - 85,826, SLVT 3.6%

Global route ended without overflow after 9 extra iterations (1 min 50 s, 880,815 um). Detailed routing took 31.3 minutes on 14 threads and ended with 0 violations and 739,666 um of wire, after 20,820 markers in the first pass.

The ECO stage added 59 cells, 39 of them clock buffers for clock pins over 50 ps of slew at SS. Its extracted slew rounds left no pin over the limit (5 drivers), and it opened 35 nets whose wire was split on one of their own pins. Its detailed route converged from 896 to 257, 2 and 0 violations, so the stage ran to the end for the first time (the DRT-1231 stop of route-3 did not recur).

Two misses remained in the final database:

- Hold at FF, -9.2 ps on one endpoint, ``g_lane[1].prod[54]`` to ``u_acc_file.g_entry[3].rows[340]/SI``. Its capture clock passes ``clkbuf_eco_3918244``, a BUFx4 clock buffer that the ECO inserted for slew, which adds about 37 ps. The hold repair that follows in the same ECO judged the new clock net on its estimate and left the path short.
- The clock tree: the spread grew from 53 ps after the tree to 170 ps at global route. The latest clock pins are in the south band, at the end of leaf nets whose sinks the builder had clustered across an SRAM. ``clknet_leaf_159``, for example, has sinks from x = 122.8 to 158.5 um, on both sides of bank 4. The SRAMs block M1 to M4, so such a leaf wire runs round the macro on M2 and M3 or climbs over it, far longer than the builder's estimate on M5. The ECO's clock buffers are the same cause seen as slew.

What followed from it: the tree step splits every leaf whose sinks lie in more than one zone of the SRAM row (a channel between two SRAMs, or the band north of the row), with a copy of the leaf buffer for each other zone driven from the same net (run route-6).

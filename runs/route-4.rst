route-4: datapath regions through global route (stopped)
=========================================================

``make signoff THREADS=8 ECO=0`` in a fresh clone at commit 7d3eb02, with an empty build folder. It was the first full run with the datapath regions of run place-6, the SLVT clock tree and the 20% slew and capacitance margins in every pre-route repair. It was stopped in global routing, and run route-5 took over without the regions.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
   * - setup WNS at SS, placed (ideal clocks)
     - +10.1 ps
   * - clk latency at SS after the tree
     - 260.6 to 314.1 ps (spread 53.5 ps)
   * - clk latency at FF after the tree
     - 151.9 to 188.4 ps (spread 36.5 ps)
   * - setup and hold after the tree's repair
     - +0.9 ps at SS, +5.0 ps at FF
   * - global route
     - overflow left after 38 extra iterations, stopped

The placement was the same as place-6's in global placement, since the regions, the netlist and the placer's steps did not change, on 8 threads against place-6's 4. The repair after it, with the new margins, inserted more buffers and left +10.1 ps against place-6's +17.2 ps.

Global routing went into its extra iterations to remove overflow, as route-3 did, but route-3 had needed 11 and this run had not finished after 38, at about 2.5 minutes each and slowing. The log had no overflow figures yet, because the stage writes its congestion report only at its end, so the run was stopped after 70 minutes in the stage. The picture of the placement (``route-4/placed_units.png``) shows the likely cause. The cluster region holds its cells at 0.82, and the drain region keeps every other cell out of most of the north-east, which stays nearly empty. Ingest, the register block and the source stream are pushed into the SRAM channels, where the bank pins already take most of M4. A placement with the cluster region alone, which would have opened the north-east, diverged in global placement (run place-6).

Run route-5, started from the same commit with ``PLACE_REGIONS=0`` while this run was still in global routing, placed the design without regions (+11.7 ps). Its global route needed 9 extra iterations and 1 min 50 s, and ended without overflow (M2 49.5%, M3 44.1% of their tracks). The regions stay in the flow, off by default.

Not done in this run: detailed routing, extraction, the hot spot on the routed layout and sign-off.

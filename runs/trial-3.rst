trial-3: write data held per bank pair, judged at placement
=============================================================

In run route-10 the hottest standard-cell tile at the workload was 93.7 um from the sensor keep-out, against 20 um, and it sat in the repeaters of the write data bus in the channel between banks 4 and 5. Four placements before it (route-5, place-6, trial-2, route-9) had left the hot spot in the same channels. This trial changed the RTL at that bus and placed the result twice, once with the gaps between SRAM pairs open and once with them blocked (``PAIR_GAPS`` = 1, run trial-2). The flow was that of commit 1e4ce92 with the RTL change of b94f356, ``make place THREADS=4`` and ``make hotspot-place THREADS=4`` in checkouts of their own with empty build folders.

Cause
-----

``stripe_buffer`` held one write data register for all eight banks. It loads on every ingest beat, so at one beat a cycle its 128 bits switch at the write rate, and its nets run down all eight pin channels to the SRAM pins. On route-10's final layout the hottest tile, (152.2, 62.2) to (162.2, 72.2) um, held 0.363 mW. Of that, 0.206 mW was in BUFx2, BUFx3 and BUFx6f repeaters, most of them on ``u_stripe_buffer.u_bank_0.wdata[73]`` to ``[108]`` toward banks 5, 6 and 7, and 0.064 mW in two clock buffers. The tile beside the keep-out (lane 1) held 0.332 mW, 91% of it.

Change
------

The write data is held once for each bank pair, and a copy loads only on a write to its pair (``wr_valid`` and ``wr_bank[2:1]`` equal to the pair). The ingest writes one bank for a whole sector of 32 beats and then moves to the next bank, so each copy loads for about a quarter of the cycles and holds still otherwise. Write latency and the SRAM input timing are unchanged. The netlist gains 384 flops, each with the enable multiplexer that the old register had, and 2,094 cells in all (78,040 to 80,134), and the fill of the frozen core goes from 52.9% to 53.5%. ``tb/run_bench.sh`` passed all 408 runs (RTL from zeros and from random starts), and ``signoff run --only lock,design,bench,mutants,coverage`` passed.

Results
-------

Placed databases, TT, workload activity from the gate-level simulation of each netlist, ideal clocks, wires estimated from placement (``make hotspot-place``).

.. list-table::
   :header-rows: 1

   * - figure
     - trial-2 (shared write data, gaps blocked)
     - write data per pair, gaps open
     - write data per pair, gaps blocked
   * - hottest tile
     - 3,451 mW/mm2, write data repeaters between banks 4 and 5
     - 2,954 mW/mm2, ingest logic in the gap between banks 1 and 2
     - 3,024 mW/mm2, ``host_rx`` and ingest logic south-west of the keep-out
   * - its distance from the keep-out (limit 20 um)
     - 98.0 um, FAIL
     - 25.5 um, FAIL
     - 5.5 um, PASS
   * - second tile
     - 3,300 mW/mm2 at 62.3 um
     - 2,635 mW/mm2 at 62.2 um
     - 2,708 mW/mm2 at 22.8 um (90% of the first)
   * - ``stripe_buffer`` power, named cells and cone
     - 2.263 mW
     - 2.036 mW
     - 2.045 mW
   * - standard cells in all
     - 25.03 mW
     - 24.89 mW
     - 24.82 mW
   * - setup at SS after placement (ideal clocks)
     - -3.1 ps
     - +31.2 ps
     - +25.6 ps
   * - fill of the core (floorplan)
     - 52.9%
     - 53.5%
     - 53.5%

The power maps are ``runs/trial-3/power_map_placed.png`` (gaps blocked) and ``runs/trial-3/power_map_placed_open_gaps.png``, and the placed layout with the gaps blocked is ``runs/trial-3/placed.png``.

Diagnosis
---------

With the write data per pair the channel tiles fell out of the top five in both placements. With the gaps open the placer put ingest logic (79% of the hottest tile's power, 156 XOR2 cells among its 366) in the gap between banks 1 and 2, straight below the keep-out and 20.5 um short of it. With the gaps blocked that logic settles north of the SRAM row against the keep-out, and the hottest tile touches it. ``stripe_buffer`` as a whole saves little (2.26 to 2.05 mW), since the three held copies keep their clock pins switching. The saving is in the density of the channel repeaters, which is what the check measures.

Both settings went into commit b94f356, ``PAIR_GAPS`` = 1 becoming the default.

Not judged here
---------------

- The margin is small: the second tile is at 90% of the first and 22.8 um from the keep-out, so a later stage that adds power elsewhere can move the hot spot. At placement the clocks are ideal. On route-9's layout the hot spot moved from 38.6 um at placement to 93.7 um at the end, where repeaters and clock buffers added after placement made up the hottest tile. Only the final layout decides it (run route-11).
- The placements ran at four threads, and the full run at fourteen, so the placed layouts are not the same.
- A clock gate for each copy would remove the 512 enable multiplexers and the clock power of the held copies, at the cost of four more gated branches in the tree. It was not tried.

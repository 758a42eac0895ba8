route-3: ECO stage, denser grid and a whole make signoff from a clean checkout
==============================================================================

``make signoff THREADS=8`` in a fresh clone, with an empty build folder, from synthesis to the sign-off run, the project's own checks and the hand-off views. The clone started at commit caba91c and was brought forward twice while it ran, each time before the stage that the new commits changed, and make went on from that stage: before the ECO stage (commit 4d5243a, which splits it into a repair session and a routing session), and after the ECO's detailed route had stopped twice (commit 8ad26e9, ``make signoff ECO=0``, which finishes the routed database without the ECO). Stages before the one that changed were not rerun, since the content of their inputs was the same. The final stage, GDS, sign-off, own checks and views ran at commit 8ad26e9.

Changes against route-2:

- Synthesis keeps the ports as buses, and ``bank_addr`` in ``stripe_buffer`` is a packed array, so every flop keeps its RTL name.
- A BUFx16f at the ``clk`` pin drives the wire to the tree's root, and global route repairs with 10 ps of setup and 15 ps of hold margin.
- The grid has M5 pairs every 1.8 um, M7 every 5.4 um and M8 and M9 every 10.8 um (derived in the plan, section Power grid).
- The ECO stage repairs slew, setup and hold on the extracted routed layout with unchanged cells locked, and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
     - global route
     - routed, extracted
     - sign-off, final
   * - setup worst slack at SS
     - +11.7 ps (ideal clocks)
     - +0.4 ps
     - +9.5 ps
     - +9.2 ps
     - +9.2 ps
   * - hold worst slack at FF
     - not timed
     - +4.9 ps
     - +14.7 ps
     - -3.2 ps (TNS -8.5)
     - -3.2 ps, 8 endpoints
   * - cells
     - 78,040 synthesized
     - 83,489
     - 87,166
     - 87,166
     - 87,166
   * - hold buffers (share of cell area)
     -
     - 2,486 (1.63%)
     - 5,988 (3.82%)
     - 5,988 (3.82%)
     - 5,988 (3.82%)
   * - clk arrival at SS, min to max
     -
     - 329 to 403 ps
     - 342 to 422 ps
     - 321 to 408 ps
     - 333 ps mean at the port registers

Global route ended with no overflow. M5 took 19% of its tracks and M7 4%, against 17% and 3% for the same netlist with the previous grid. Detailed routing took 60.5 min on 8 threads and ended with 0 violations and 748 mm of wire. It had 21,094 markers after the first pass against 16,155 in route-2, most of them spacing on M2 and M3 beside the denser via stacks, and cleared them in seven passes.

The ECO found 53 nets over the slew limit at SS, no setup miss after extraction, and 62 hold endpoints under its 5 ps margin. It inserted 29 slew buffers and 62 hold buffers and resized 3 cells, and opened 97 nets. On its estimate, setup was +9.2 ps and hold +5.1 ps. No clock pin was over 50 ps at SS, so it added no clock buffer. Its detailed route stopped twice in the third pass on the same pin, the scan enable of ``g_lane[1].u_gf_lane.multiple[2][62]``, which had lost every access point next to a new BUFx12f slew buffer in the row below (DRT-1231). The second attempt had also opened the 3,951 nets within 1 um of the 96 changed cells. Each attempt cost about 35 minutes. A routed ECO test on route-2's database earlier reached 0 violations (182 cells, 227 nets, 61 min on 4 threads), so the stop depends on where the new cells land. The next step is to keep new cells a site or a row away from existing pins, or to move the cell that blocks the pin, before routing.

The final stage therefore took the routed database of 5_2_route as it was. Its own timing matches the extracted figures above, and its drop analysis (SS, the timer's default activity) read 14.5 mV on VDD (2.3%) and 17.4 mV on VSS (2.8%), against 41.8 mV and 35.6 mV in route-2.

``signoff run signoff/ec_engine.toml --record`` ran whole, in every mode at SS, TT and FF, in 23 minutes, and renewed ``runs/signoff.csv``:

::

    PASS  size, structure, design, bench, coverage, mutants, crossings, placement, equiv,
          lvs, grid, macros, parasitics, corners, drc, exceptions, constrained, sdc,
          routing, goals
    FAIL  rtl, power, ir, clocks       each only on its stale pending row: nothing fails under it
    OPEN  slack                        hold/func/FF -3.2 ps (u_ingest.fwd_data[126] to
                                       u_acc_file.g_entry[0].rows[23]/SI), 8 of 19,023 endpoints,
                                       the same in shift and capture; setup met (+9.2 ps func SS)
    OPEN  electrical                   78 pins over 0.32 ns at SS, 16 at TT, 8 at FF, worst 0.382 ns
    OPEN  gatesim                      core_reset, ring_reset, ring_access and profiles fail on
                                       both netlists from random starts and from all ones
    not applicable: lock (the clone stands apart from the locked limits' folder), antenna (ASAP7
    has no antenna rules), record (renewed by this run), frozen, rebuilt, levels, faults

Figures of the run: power 80.5 mW at TT on the workload (SRAMs 48.0 mW with 3 mW each added, clock 9.2 mW, leakage 1.1 mW), static drop 2.0 mV (0.29%) on VDD and 0.27% on VSS, fed over the M9 straps. Clock skew at the port registers 82.5 ps and clock slew 26.3 ps at TT. The RTL compare now passes, with ``bank_addr`` a packed array.

The gate-level failures are new information, since route-2's netlists could not run. All four runs use the register ring, and their messages are ring responses that do not match their requests, a flit lost after a ring reset and stray flits. The RTL runs start from zeros, and the gate-level runs start from random or all-ones states, so some state on the ring side that a reset does not clear reaches the ring ports. It has not been traced yet.

The project's layout check passed keep-out, signal and supply layers, utilization (57.5%), SLVT share (3.0%) and hold-buffer share (3.8%, 6 buffers on SRAM inputs), and failed the clock budgets: skew 86.9 ps at SS against 60 ps and insertion 407.9 ps against 350 ps. The late tail is about 1% of the registers, lane input flops placed in the SRAM channels whose leaf buffers sit at the end of long wires (80 ps through the leaf stage against about 30 ps elsewhere). The floorplan and scan check passed. The four-state Icarus run of the final netlist found no unknown control output or scan output in 2,235 samples after reset. The scan shift simulation pushed a pattern through all eight chains of the final netlist (order and shift correct on each). ``make views`` wrote the LEF, the SS, FF and TT Liberty models, the flat SDC and the copies, and its check passed. ``make signoff`` ended with an error, as it must while sign-off and the layout check fail.

``units.png`` is the final layout, drawn as the placed pictures are.

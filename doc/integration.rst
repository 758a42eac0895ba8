ec_engine integration notes
===========================

``ec_engine`` is a flat hard macro on ASAP7 that checks host writes carrying T10 protection information and computes their Reed-Solomon parity. The controller holds four copies, one for each host port group. Each copy has its own ports, including its clock and reset pins, and each holds one node of the register ring. A ring master reaches a copy by the hop count of its requests, so the order of the copies on the ring sets their addresses. The ports and registers are given in the interface specification, and the structure behind them in the plan.

Figures come from run route-17, the layout and sign-off run of release 1.5, unless another run is named. Figures that rest on the typical-only ``fakeram_256x128`` model or its abstract are marked as estimates.

Outline
-------

The macro is a rectangle of 247.32 um by 166.32 um. This is the core of 243.0 um by 162.0 um that RTL freeze fixed, with a margin of 2.16 um on every side. The eight SRAMs form a row along the south edge of the core, 84 um high, and the macro routes its signals on M1 to M7.

Pins
----

Signal pins sit on the west, east and north edges, with none on the south edge. West and east pins are spread over the part of the edge above the SRAM row, from 88.16 um to 162.16 um above the south edge, and north pins from 4.16 um to 243.16 um east of the west edge. Each pin is centred on a routing track of its layer. Each interface holds its buses in bit order with its single-bit control signals in the middle. The table gives the centres of the first and last pin of each interface along its edge, measured from the macro's south-west corner, as they are in the DEF of route-15.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layers
     - first pin (um)
     - last pin (um)
   * - west, south to north
     - ``host_``
     - 195
     - M4 and M6 alternating
     - 88.284
     - 143.292
   * - west
     - ``desc_``
     - 66
     - M4 and M6 alternating
     - 143.568
     - 162.012
   * - east, south to north
     - ``src_``
     - 198
     - M4 and M6 alternating
     - 88.236
     - 125.136
   * - east
     - ``par_``
     - 197
     - M4 and M6 alternating
     - 125.340
     - 162.060
   * - north, west to east
     - ``ring_in_``
     - 66
     - M5
     - 4.956
     - 105.804
   * - north
     - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - M5
     - 107.388
     - 118.236
   * - north
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``ring_rst_n``, ``ring_clk``
     - 6
     - M5
     - 119.772
     - 127.548
   * - north
     - ``scan_out[0]`` to ``scan_out[7]``
     - 8
     - M5
     - 129.084
     - 139.932
   * - north
     - ``ring_out_``
     - 66
     - M5
     - 141.516
     - 242.364

The pitch is 0.284 um on the west edge (261 pins), 0.187 um on the east edge (395 pins) and 1.552 um on the north edge (154 pins). The single-bit pins lie at these positions:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position (um)
   * - ``host_tlast``, ``host_tready``, ``host_tvalid``
     - west
     - 115.500, 115.792, 116.076
   * - ``desc_ready``, ``desc_valid``
     - west
     - 152.656, 152.940
   * - ``src_tlast``, ``src_tready``, ``src_tvalid``
     - east
     - 106.448, 106.620, 106.832
   * - ``par_tlast``, ``par_tready``, ``par_tvalid``
     - east
     - 143.504, 143.724, 143.888
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``ring_rst_n``, ``ring_clk``
     - north
     - 119.772, 121.356, 122.892, 124.428, 125.964, 127.548

Pins are 0.2 um long and as wide as their layer's wires (0.024 um on M4 and M5, 0.032 um on M6). They lie inside the die with one end on its edge.

Clocks
------

``clk`` runs at 941 ps and ``ring_clk`` at 5.0 ns, asynchronous to each other in every mode. In the ``shift`` and ``capture`` modes both run at 10 ns. Each clock pin drives a tree of its own inside the macro, and a BUFx16f at each clock pin drives the wire to the root of its tree.

``ring_clk`` must never run faster than ``clk``. With a faster ``ring_clk``, a request that the core takes just before a ring reset can still be in progress when the ring side has come back and raised its next request, which then receives the old answer with an OK status. ``ring_clk`` may stop while the ring is idle and ``rst_n`` is high.

The chip tree must treat each clock pin as a sink with the macro's insertion delay behind it, so that the macro's registers are clocked with the chip registers they talk to. The port budgets count from the mean arrival, which is the figure to balance. With 5% early and late derates, a chip timer puts about a tenth of the insertion delay to the latest register on each port path as clock pessimism.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, mean at the registers
     - ``clk``, earliest to latest register
     - ``ring_clk``, mean at the registers
   * - SS
     - 260.8 ps
     - 259.2 to 314.9 ps
     - 113.5 ps
   * - TT
     - 206.7 ps
     - 201.1 to 257.5 ps
     - 88.1 ps
   * - FF
     - 179.6 ps
     - 171.2 to 229.2 ps
     - 75.1 ps

The mean is the sign-off figure, taken midway between the early and late arrival at each register. The range is the late arrival at the registers. Both are read with the constraints' 5% derates, one corner in a session (``make clock-arrivals``).

The SRAM clock pins are sinks of the same ``clk`` tree and arrive before the registers that drive their inputs (235.0 to 261.8 ps at SS), so that the model's flat 50 ps hold time can be met without a hold buffer on any SRAM input. The plan's own budgets for the tree at SS are 350 ps of insertion delay to the latest register and 60 ps of skew. Route-17 meets both (314.9 ps and 55.7 ps).

Port budgets
------------

Each budget is the delay outside the macro. It counts from the mean clock arrival at the macro's registers (the table above), not from the clock pin. In ``constraints/func.sdc`` this reference is a register clock pin near the mean at every corner. The minimum delay outside is 0 ps on every port, so the macro is timed for hold with no delay outside it. Inputs are timed with a BUFx2_ASAP7_75t_R driving them and outputs with a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - in ``func``, inputs and outputs
     - in ``shift`` and ``capture``
   * - ``host_``, ``desc_``
     - ``clk``
     - 470 ps
     - 5.0 ns
   * - ``src_``, ``par_``
     - ``clk``
     - 420 ps
     - 5.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 470 ps
     - 5.0 ns
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 2.0 ns
     - 5.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 2.5 ns
     - 5.0 ns

Inside the macro, with 30 ps of setup uncertainty, this leaves 441 ps at SS from a ``host_`` or ``desc_`` input to its first flop and 491 ps from a flop to a ``src_`` or ``par_`` output. Every output, each ready included, is driven from a flop.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low and asynchronous, and each is synchronized inside the macro by three flops. Either may be asserted and released at any time and either may be used alone. The port flops of a domain clear at the third edge of its clock after the pin falls and its logic at the fourth, and both leave reset the same number of edges after the pin rises. Because every flop resets synchronously, the clock of a domain must run while its reset is low, for at least four edges. At power-up the ports of a domain may show any value until the third edge with its reset low, and a neighbour must ignore them until the reset has been released. The constraints bound each pin to its first synchronizer stage by one core period with no hold check.

.. list-table::
   :header-rows: 1

   * - reset alone
     - lost
     - kept
     - ports and restart
   * - ``rst_n``
     - queued descriptors, both stripe contexts, the port buffers, the ``src_`` and ``par_`` pipelines, the counters, the profile valid bits and written flags
     - profile words, SRAM contents and the ring node. Requests for this node are answered RESET while the reset is seen, and other ring traffic passes
     - ``host_tready``, ``desc_ready``, ``src_tvalid`` and ``par_tvalid`` are low from the third ``clk`` edge after the fall. Firmware must write every word of a profile again and commit it, and ``host_tready`` stays low until a descriptor names a committed profile
   * - ``ring_rst_n``
     - flits held in the ring node and a pending bridge request
     - the core with its stripes, profiles and counters. A request that the core had taken is completed, so a write may have taken effect
     - ``ring_in_ready`` and ``ring_out_valid`` are low from the third ``ring_clk`` edge after the fall to the third edge after the rise, so the upstream node holds its flits

What each reset does at every port and register group is given in the interface specification, section Resets.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the straps of its top grid, horizontal on M8 and vertical on M9, and the chip grid must land on them. Each ``VSS`` strap has a ``VDD`` strap 0.4 um beyond it to the north or east (centres 2.0 um apart), and the pairs repeat every 10.8 um. The straps cover the core only. Positions are strap centres from the macro's south-west corner, as in the DEF of route-15.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first ``VSS``, first ``VDD`` (um)
     - last ``VSS``, last ``VDD`` (um)
     - straps
     - span (um)
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - y = 6.16, 8.16
     - y = 157.36, 159.36
     - 15 ``VSS``, 15 ``VDD``
     - x = 2.16 to 245.16
   * - M9
     - vertical
     - 1.6
     - 10.8
     - x = 6.16, 8.16
     - x = 243.76, 234.96
     - 23 ``VSS``, 22 ``VDD``
     - y = 2.15 to 164.17

The grid sets these straps at an offset of 4.0 um from the core edge, which is 6.16 um from the die edge. The last ``VSS`` strap on M9 has no ``VDD`` strap beside it, since that one would fall outside the core. The macro's own static drop must stay within 2.5% per rail, with each SRAM taken as 3 mW and the standard cells at the workload's activity. The chip's grid drop comes on top of it. Route-17's sign-off measured 1.75 mV (0.25%) on ``VDD`` and 1.78 mV (0.25%) on ``VSS`` at 79.6 mW, fed over the M9 straps. Both are estimates, because the 3 mW for each SRAM rests on the ``fakeram_256x128`` model.

Power
-----

Power is taken at TT over the bench's ``workload`` run, 27 encode stripes at k = 8 and m = 4, by the sign-off run of route-17. The split by part is the sign-off run's own.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - clock buffers and clock gates
     - 6.7
   * - registers
     - 10.6
   * - combinational cells
     - 14.2
   * - SRAMs, with 3 mW each added to the model's figure
     - 48.0 (estimate)
   * - total
     - 79.6 (estimate)
   * - of which leakage
     - 1.1

Thermal sensor keep-out
-----------------------

The chip's thermal sensor goes into a keep-out of 15 um by 15 um over the datapath. It is centred at (62.91, 110.16) um from the macro's south-west corner and spans 55.41 um to 70.41 um east and 102.66 um to 117.66 um north. The macro places no cells there and has no wiring on M1 to M4, which the layout check of route-17 confirmed. Its signal wires on M5 to M7 and its power straps on M5 to M9 may cross the keep-out.

The LEF abstract leaves M1 to M4 open over the keep-out, and the DEF holds it as a placement blockage and as routing blockages on M1 to M4. The sensor must be placed as a fixed instance in the opening (see Hand-off views).

Test
----

``test_mode`` and ``scan_en`` are both 0 in operation.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 941 ps, ``ring_clk`` 5.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 1
     - 0
     - both 10 ns

The design is full scan with eight chains, stitched by location after placement, with the flops of each clock gate kept together in a chain. No chain crosses a clock domain and none ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ports
   * - 0, 1, 3, 5
     - ``clk``
     - 1,371 each
     - ``scan_in[n]``, ``scan_out[n]``
   * - 2, 4, 6
     - ``clk``
     - 1,372 each
     - ``scan_in[n]``, ``scan_out[n]``
   * - 7
     - ``ring_clk``
     - 295
     - ``scan_in[7]``, ``scan_out[7]``

With ``test_mode`` high the reset synchronizers are bypassed, so the tester drives ``rst_n`` and ``ring_rst_n`` straight to the logic. Every clock gate takes ``scan_en`` as its test enable, so the gated flops shift. Each sign-off mode holds ``test_mode`` and ``scan_en`` constant, so no timed path starts at either. The flow bounds their fan-out trees to 5.0 ns, half the test period, while it repairs timing, but sign-off does not time them. The tester must therefore give them at least 5.0 ns to settle before the next clock edge. A shift simulation of the final netlist of route-15 moved a pattern through all eight chains.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views`` and checks them against the final DEF and the last sign-off run. ``make signoff`` runs it after the sign-off run, and ``make check-views`` repeats the check alone. The sign-off run is read from ``build/signoff/full`` unless ``SIGNOFF_DIR`` names another folder. Build outputs are not kept in the repository, and ``make`` rebuilds them from a checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ec_engine.gds``, ``ec_engine.def``
   * - LEF abstract
     - ``ec_engine.lef``
   * - Liberty timing models
     - ``ec_engine_SS.lib``, ``ec_engine_FF.lib``, ``ec_engine_TT.lib``
   * - netlist
     - ``ec_engine.v`` (scan chains stitched, without fill and tap cells)
   * - parasitics
     - ``ec_engine.spef``, with the copies ``ec_engine_SS.spef``, ``ec_engine_FF.spef`` and ``ec_engine_TT.spef``
   * - constraints
     - ``ec_engine_func.sdc``, ``ec_engine_shift.sdc``, ``ec_engine_capture.sdc``, and ``ec_engine.sdc``, which is the ``func`` file

The platform's extraction rules have a single corner, so the three corner SPEF files are copies of one extraction, as in sign-off. They differ in name only.

Each SDC file holds the constraints of its mode, read on the final parasitics and written out flat with the clocks propagated. A chip flow therefore reads it without this repository or the sign-off command. The port budgets count from a reference register that is chosen over SS and FF together, while sign-off chooses one for each corner and mode. A flat file can thus name another register than the sign-off reports do (in route-3, ``u_ingest.port_count[1]`` for ``clk`` in the ``func`` file, against ``u_acc_file.g_entry[1].rows[446]`` at SS in sign-off).

The LEF covers M1 to M7 over the die and leaves M8 and M9 to the supply pins, whose straps are the block's ``VDD`` and ``VSS`` pins. Over the thermal sensor keep-out, M1 to M4 and the Vt implant layers are left open, as the DEF's blockages show. M5 to M7 stay covered there, because the block's own signal wires cross the keep-out on those layers. The macro's outline is still a rectangle, so a chip placer will not put the sensor into the opening by itself. It must be placed as a fixed instance, with its own spacing to the block's shapes at the edge of the opening.

Each Liberty model is written in an OpenROAD session that loads only its own corner, because with several corners loaded the fast model takes its clock-to-output from the slow corner and hides hold misses at the chip level. Three settings differ from the block's own constraints while a model is written:

- Every input, the clock pins included, keeps the edge rate that the ``BUFx2_ASAP7_75t_R`` driving cell gives it, but not the cell's delay, since the chip times its own driver up to the pin. On ``clk`` at SS, an ideal clock edge made the clock-to-output about 8 ps faster than sign-off, and the driving cell's delay about 9 ps slower.
- The 10 fF load on the outputs is left out. The writer keeps that load in the delay to each output and then adds the chip's load from the table on top, which counted it twice (27 ps on ``scan_out[7]`` at SS).
- The models carry no derates, because a chip timer applies its own.

The area in each model is the die's, the leakage is the block's at that corner, and ``VDD`` and ``VSS`` are pg_pin groups. Every input has its pin capacitance. Each port with a budget in the ``func`` file has setup and hold against its clock if it is an input, and a clock-to-output if it is an output. The ring ports, ``scan_in[7]`` and ``scan_out[7]`` are timed against ``ring_clk``, and all other timed ports against ``clk``.

The check holds the views to the final DEF in pins with their layers and shapes, supply straps, obstructions against the keep-out, ports, directions, area and clock pins. Every port of a model must be timed against the clock of its delays in the ``func`` file, and every object that an SDC file names must be in the DEF or the netlist. Against sign-off, the check first confirms from the run's record that it ran on the same GDS. It then compares one output of each clock at every corner, at the sign-off load of 10 fF and the pin's own capacitance. The model's clock-to-output, scaled by the 5% late derate of sign-off, must lie within 5 ps of the sign-off arrival at the port less its arrival at the clock pin. A missing sign-off file fails the check.

.. list-table::
   :header-rows: 1

   * - corner
     - leakage (mW)
     - ``par_tvalid``, derated model and sign-off (ps)
     - ``ring_out_valid``, derated model and sign-off (ps)
   * - SS
     - 1.82
     - 490.0, 490.7
     - 318.2, 318.3
   * - TT
     - 1.13
     - 366.8, 367.5
     - 229.1, 229.3
   * - FF
     - 1.09
     - 299.6, 300.4
     - 179.7, 179.9

All figures in the table are route-17's, from the views check of ``make signoff``.

The ``fakeram_256x128`` Liberty has a single typical view, which serves every corner with a 10% derate. The SRAM timing inside the macro (the read of about 240 ps at SS, the slack of paths into and out of the banks and the hold at the SRAM inputs) is therefore an estimate, and so is every model figure that depends on it.

Known weaknesses
----------------

Release 1.5 meets every limit of its sign-off and passes every one of the project's own checks. These items leave little margin, and a chip flow should allow for them.

- Hold is met by 4.1 ps at FF, on a scan hop in accumulator entry 3 (``u_acc_file.g_entry[3].rows[113]`` to ``rows[120]``), and setup by 7.6 ps at SS, on the path from ``host_tvalid`` into ``u_host_rx``. Clock-pin slew at TT is 7.1 ps under 60 ps.
- Sign-off's port skew on ``clk`` is 27.3 to 28.9 ps against 47.05 ps.

ec_engine integration notes
===========================

``ec_engine`` is a flat hard macro on ASAP7 that checks host writes carrying T10 protection information and computes their Reed-Solomon parity. The controller holds four copies, one for each host port group. Each copy has its own ports, including its clock and reset pins, and each holds one node of the register ring. A ring master reaches a copy by the hop count of its requests, so the order of the copies on the ring sets their addresses. The ports and registers are given in the interface specification, and the structure behind them in the plan.

Outline
-------

The macro is a rectangle of 247.32 um by 166.32 um. This is the core of 243.0 um by 162.0 um that RTL freeze fixed, with the floorplan's margin of 2.16 um on every side. The eight SRAMs form a row along the south edge, 84 um high.

Pins
----

Signal pins sit on the west, east and north edges, with none on the south edge. West and east pins lie only above the SRAM row, from 88.2 um to 162.2 um above the south edge. North pins run from 4.2 um to 243.2 um east of the west edge. Each interface holds its buses in bit order with its single-bit control signals in the middle. Every pin is centred on a routing track of its layer.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces, in order
     - layers
     - pins
     - pitch (um)
   * - west, south to north
     - ``host_``, ``desc_``
     - M4 and M6 alternating
     - 261
     - 0.284
   * - east, south to north
     - ``src_``, ``par_``
     - M4 and M6 alternating
     - 395
     - 0.187
   * - north, west to east
     - ``ring_in_``, ``scan_in``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``ring_rst_n``, ``ring_clk``, ``scan_out``, ``ring_out_``
     - M5
     - 154
     - 1.552

Pins are 0.2 um long and as wide as their layer's wires (0.024 um on M4 and M5, 0.032 um on M6), inside the die with one end on its edge. The macro routes its signals on M1 to M7.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the straps of its top grid, horizontal on M8 and vertical on M9. Each strap is 1.6 um wide, a ``VDD`` and ``VSS`` pair is 0.4 um apart, and the pairs repeat at a pitch of 21.6 um with an offset of 4.0 um. The chip grid must land on these straps at the same pitch.

The macro's static drop must stay within 2.5% per rail, with each SRAM taken as 3 mW. That is the block's own share, and the chip's grid drop adds to it. The drop has not been measured, because the flow does not route yet.

Clocks and port budgets
-----------------------

``clk`` runs at 941 ps and ``ring_clk`` at 5.0 ns, asynchronous to each other. In the ``shift`` and ``capture`` modes both run at 10 ns. Chains 0 to 6 and all core ports belong to ``clk``, and chain 7 and the ring ports to ``ring_clk``.

Each budget is the delay outside the macro. It counts from the mean clock arrival at the macro's own registers, so the chip must balance its clock tree to that point, behind the macro's insertion delay. That delay is not known, because the flow has no clock tree yet. The minimum delay outside is 0 ps on every port, so the macro is timed for hold with no delay outside it.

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

Every output, each ready included, is driven from a flop.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low and asynchronous, and each is synchronized inside the macro by three flops, so either may be asserted and released at any time and either may be used alone. The constraints bound each pin to its first synchronizer stage by one core period with no hold check. What each reset does at the ports is given in the interface specification, section Resets.

Test
----

``test_mode`` and ``scan_en`` are both 0 in operation. ``test_mode`` is static in every mode and is bounded like a reset. With ``test_mode`` high the reset synchronizers are bypassed, so the tester drives ``rst_n`` and ``ring_rst_n`` straight to the logic. The modes and the scan chains are given in the plan, section Test. The chains are not stitched yet, and until they are, the RTL ties ``scan_out`` low and the chain lengths are not known.

Thermal sensor keep-out
-----------------------

The chip's thermal sensor goes into a keep-out of 15 um by 15 um over the datapath. It is centred at (62.91, 110.16) um from the macro's south-west corner and spans 55.41 um to 70.41 um east and 102.66 um to 117.66 um north. The macro places no cells there and has no wiring on M1 to M4. Its signal wires on M5 to M7 and its power straps on M5 to M9 may cross the keep-out.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views`` and checks them against the DEF. ``make signoff`` runs it after the sign-off run.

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
     - ``ec_engine.v`` (without fill and tap cells)
   * - parasitics
     - ``ec_engine.spef``
   * - constraints
     - ``ec_engine.sdc`` (functional mode, flat, clocks propagated), and ``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc`` by mode

The SDC files are for the macro's own runs. ``func.sdc`` takes its port budgets from the procedure ``at_mean_arrival`` of the installed sign-off command, so a chip flow that reads it needs that installation. Build outputs are not kept in the repository, and ``make`` rebuilds them from a checkout.

The LEF covers M1 to M7 over the whole die and leaves M8 and M9 to the supply pins, whose straps are the block's ``VDD`` and ``VSS`` pins.

Each Liberty model is written in an OpenROAD session that loads only its own corner, because with several corners loaded the fast model takes its clock-to-output from the slow corner and hides hold misses at the chip level. The clock ports have no driving cell while a model is written, since the model would count that cell's delay into every arc (50 ps on ``clk`` at SS). The target ends with ``scripts/check_views.py``, which checks the views against the DEF.

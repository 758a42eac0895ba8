ec_engine plan
==============

``ec_engine`` checks host writes that carry T10 protection information, forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8). Rebuilds run decode matrices through the same path. It is one flat hard macro on ASAP7 with eight ``fakeram_256x128`` SRAMs, and it is timed flat, since there is no hierarchy of hardened blocks. What is seen at the ports and registers is given in the interface specification. This note gives the structure behind it.

Data layout
-----------

A stripe is k source fragments (k from 1 to 8, with the sustained rate required for 4 to 8) and m parity fragments (0 to 4). Each fragment gives one 2 KiB chunk to the stripe, four sectors of 32 beats, and each fragment of a stripe has a bank of its own.

The host sends the 4k sectors of a stripe interleaved across the fragments. Host sector s goes to fragment ``s mod k`` as chunk sector ``s div k``, so the ingest write moves to the next bank after every sector. This order was chosen over chunk by chunk because a chunk-by-chunk order keeps one bank busy with ingest writes for 128 cycles in a row. No slot can read that bank meanwhile, and no accumulator depth hides that (see Throughput).

The descriptor, the sector and tuple format and the profiles are defined in the interface specification, sections Stripes and descriptors, Sector format and checks, and Profiles. They are not repeated here.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``host_rx``
     - skid buffer at the host port, registered ``host_tready``
   * - ``desc_queue``
     - two-entry descriptor queue, registered ``desc_ready``
   * - ``ingest``
     - stripe start, sector and fragment counting, CRC-16 at 128 bits a cycle, checks, tag remap, side information, bank write request
   * - ``src_tx``
     - forward pipeline and ``src_`` output buffer
   * - ``stripe_buffer``
     - eight ``sram_bank`` wrappers (``u_bank_0`` to ``u_bank_7``), bank input flops, write data held once for each bank pair, eight-to-one read selection for each lane
   * - ``scheduler``
     - slot allocation, two bank reads a cycle around the ingest write
   * - ``gf_lane`` (two)
     - one beat times four coefficients
   * - ``acc_file``
     - ``ACC_SLOTS`` slots of four 128-bit rows, two merge ports, one drain port
   * - ``drain``
     - slot buffer, per-row CRC, tuple insert, row 0 prediction, ``par_`` output buffer
   * - ``ring_node``
     - flit pipeline on ``ring_clk`` with the ring half of the register bridge
   * - ``bridge_core``
     - core half of the register bridge
   * - ``regs``
     - profiles, counters, status
   * - wrappers
     - ``sram_bank``, ``clock_gate``, ``sync_2ff``, ``reset_sync``

Stripe contexts and bank use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two stripe contexts exist and stripes take them alternately, context 0 first after reset. A stripe holds its context from its start in ``ingest`` until ``drain`` releases it. Stripe n uses bank ``(b_n + f) mod 8`` for fragment f, with ``b_0 = 0`` after reset and ``b_(n+1) = (b_n + k_n) mod 8``. It uses the half of each bank that its context number gives, so the SRAM address of beat j of a fragment is ``{ctx, j}`` (8 bits). Two stripes in flight never share a half, and no allocation state is kept per bank.

Slot j of a stripe is eligible once beat j of every input fragment has been written, that is once ``ingest`` has issued the write of beat j of the last fragment. A slot occupies an accumulator entry from its first read to its drain. The scheduler opens slots in order, picks up to two reads a cycle on two different banks, never the bank that the ingest write request names that cycle, and reads first the bank that the ingest will write next. The drain takes slots in order.

Parity path
~~~~~~~~~~~

Edge 0 loads the read of a slot's last input beat into the SRAM input flops, and the SRAM samples it at edge 1.

.. list-table::
   :header-rows: 1

   * - edge
     - registered
   * - 0
     - bank address, chip enable (SRAM input flops)
   * - 1
     - SRAM read
   * - 2
     - lane input, through the eight-to-one bank selection
   * - 3
     - lane products, four rows
   * - 4
     - accumulator merge
   * - 5
     - row 0 into the ``par_`` output register, rows 1 to 3 into the slot buffer, entry freed
   * - 6 to 8
     - rows 1 to 3 into the output register, each with its guard on the sector's last beat

Row 3 at m = 4 is loaded at edge 8, seven cycles after the SRAM samples the read and one inside the limit (see Parity latency).

Unit interfaces
---------------

These signals join the units inside ``ec_engine``. All are on ``clk`` and driven from flops unless marked.

``ingest`` to ``stripe_buffer``, ``scheduler`` and ``drain``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wr_valid``, ``wr_bank``, ``wr_addr``, ``wr_data``
     - 1, 3, 8, 128
     - bank write request. ``stripe_buffer`` loads it into the bank's input flops at the next edge. The scheduler must not read ``wr_bank`` in a cycle where ``wr_valid`` is high
   * - ``wr_next_bank``
     - 3
     - the bank that the ingest will write after the current sector, for read priority
   * - ``ctx_valid[c]``
     - 1
     - context c holds a stripe
   * - ``ctx_base[c]``, ``ctx_k[c]``, ``ctx_m[c]``, ``ctx_profile[c]``, ``ctx_row[c]``, ``ctx_predict[c]``
     - 3, 4, 3, 2, 30, 1
     - stripe parameters, stable while ``ctx_valid[c]``
   * - ``ctx_slots[c]``
     - 8
     - number of eligible slots, 0 to 128, rising only
   * - ``side_apptag[c][s][r]``
     - 16
     - application tag code of row r for chunk sector s
   * - ``side_poison[c][s]``
     - 1
     - chunk sector s has a failed input sector
   * - ``side_guard[c][s]``
     - 16
     - XOR of the received guards of chunk sector s

Side information for chunk sector s is final once ``ctx_slots[c]`` has reached ``32(s+1)``.

``drain`` to ``ingest``: ``ctx_release[c]`` (one-cycle pulse), after the stripe's last beat has entered the ``par_`` output buffer, or for m = 0 once ``ctx_slots[c]`` is 128. The context and its bank halves are then free.

``regs`` to the datapath: ``prof_valid[p]``, ``prof_k[p]``, ``prof_m[p]``, ``prof_rebuild[p]``, ``prof_row0_ones[p]`` (row 0 is 0x01 in every column below k), ``prof_coef[p][r][f]`` (8 bits). The datapath reads coefficients straight from ``regs``, because a stripe holds its profile.

The datapath to ``regs``: ``prof_busy[p]`` (combinational: profile of a valid context, or of the stripe starting this cycle), events ``ev_guard_err``, ``ev_reftag_err``, ``ev_frame_err``, ``ev_predict_err``, ``ev_stripe_done`` (one-cycle pulses), and ``queue_count`` (2 bits).

``bridge_core`` to ``regs``: ``bus_req`` (pulse), ``bus_write``, ``bus_addr`` (16), ``bus_wdata`` (32); ``regs`` answers in the next cycle with ``bus_ack`` (pulse), ``bus_rdata`` (32) and ``bus_status`` (2).

Throughput
----------

A stripe is encoded while the next one is ingested, which is why each bank holds two chunks. The ingest writes one bank on every cycle of a sector, and those 32 cycles are called a window. A stripe of k fragments arrives in 4k windows at one beat a cycle. Its slots can start once its first k sectors are in, but the 32 slots of its last chunk sector wait for its last k sectors, and the stripe after next cannot start until it has finished. In a sustained stream each stripe's 128 slots therefore finish during its own ingest and the next stripe's.

A slot needs one read from each of its stripe's k banks, and no read goes to the bank that the ingest writes that cycle. A slot that finishes inside a window must therefore have read the written bank before the window began, and it holds an accumulator entry from then on. At most ``ACC_SLOTS`` slots can do so, which bounds a window that writes a bank of the stripe being encoded to ``ACC_SLOTS`` finished slots. In the other windows the drain is the limit, because each slot sends m beats on the one ``par_`` stream, which gives 32/m slots a window. The two lanes read two banks a cycle, which would allow 64/k slots a window. That is at least 8 for every k up to 8, so at m = 4 the drain bound of 8 is the tighter one, and m = 4 is the worst case below.

Pairs of stripes
~~~~~~~~~~~~~~~~

Stripe n + 1 starts at the bank after the last bank of stripe n. Two consecutive stripes of a and then b fragments therefore share c = a + b - 8 banks (none when a + b is 8 or less). Each bank is written for four windows, so 4c of the 4b windows of the second stripe's ingest write a bank that both stripes use. With S for ``ACC_SLOTS``, the slots of both stripes that can finish during that ingest number at most

   N(a, b) = 4c S + 8 x 4(b - c) = 32b - 4c(8 - S).

Every stripe of a sustained stream needs 128 slots, and every ingest gives at most N, so the host keeps its pace only if N averages at least 128 over the stream. For a stream of one k, N = 32k - 4(2k - 8)(8 - S), which the table gives.

.. list-table::
   :header-rows: 1

   * - k
     - common windows
     - other windows
     - ``ACC_SLOTS`` = 4
     - 5
     - 6
   * - 4
     - 0
     - 16
     - 128
     - 128
     - 128
   * - 5
     - 8
     - 12
     - 128
     - 136
     - 144
   * - 6
     - 16
     - 8
     - 128
     - 144
     - 160
   * - 7
     - 24
     - 4
     - 128
     - 152
     - 176
   * - 8
     - 32
     - 0
     - 128
     - 160
     - 192

Mixed k
~~~~~~~

Write d = k - 4 for each stripe. With every k from 4 to 8, c is exactly d_a + d_b, so N(a, b) - 128 = 32 d_b - 4(8 - S)(d_a + d_b). Over a long stream each stripe's d appears once as the first of a pair and once as the second, so the mean of N - 128 over the stream is

   32 d' - 8(8 - S) d' = 8(S - 4) d',

where d' is the mean of k - 4 over the stripes. This holds for any order of k, not only for alternation, and for every m up to 4, since a smaller m only raises the drain bound.

- With four slots the bound is exactly 128 for every sequence, so the engine keeps the host's pace only if the scheduler loses no cycle. The pairs are far from even: under the ingest of a k = 4 stripe, a k = 7 stripe shares three banks with it, and N(7, 4) is 80, while N(4, 7) is 176. The work of the k = 7 stripe must move to its own ingest, and the losses at every change of stripe add up. Stripes that alternate k = 4 with k = 6 or 7 ran 5 and 6 cycles a stripe over the limit in steady state (run bench-4).
- With five slots every sequence has 8 d' slots a stripe to spare, 12 for an alternation of k = 4 and 7 and 4 for one of k = 4 and 5. The host sets the pace, 128k cycles a stripe, wherever the scheduler recovers its losses within that spare.
- At k = 4 alone no window is common, and ``par_`` carries as many beats as the host stream, so it is busy on every cycle whatever the slot count. The limit of 1,100 x k / 8 cycles leaves 7% over the host's 128k cycles for the scheduler's losses.

The scheduler must therefore read first the bank whose window comes next, and it must never let two lanes wait on one bank. The drain must take the next finished slot in the cycle after row m - 1 of the previous slot leaves, across stripe boundaries too.

Sizing ``ACC_SLOTS``
~~~~~~~~~~~~~~~~~~~~

The first synthesis ran at 4, the planned value. ``ACC_SLOTS`` was to be set to the value from 4 to 6 whose logic cell count comes nearest the requirements' estimate of 50,000 cells, and to be raised only if a throughput run failed at that value. Values of 2 and 3 cannot meet the rate at k = 8, where all 32 windows are common and give only 64 or 96 slots. The first synthesis at 4 gave 64,020 logic cells, buffers and inverters aside (run trial-1), above 50,000 already.

``ACC_SLOTS`` is 5. At 4 the rate runs of one k each met the rate, but the steady-state runs of alternating k missed it, as derived above (run bench-4). Five is the smallest value that leaves slots to spare for every sequence with k above 4, and every rate run meets the limit with it (run bench-4). The fifth slot adds 528 flops, and the synthesized netlist fills 55.1% of the frozen core instead of 53.5% (run route-14).

The size given for integration is the cell count of the synthesized netlist. In run route-14 it has 84,635 cells (84,627 standard cells and the eight SRAMs) against the requirements' estimate of 50,000. With buffers, inverters and the SRAMs aside, it has 70,101 logic cells, which is the measure used above. ``make unit-cells`` splits the netlist by unit. A flop belongs to the unit in its name. Any other cell belongs to the unit whose registers its outputs reach before the next register, and a cell that reaches more than one unit (the ports count as one) is counted as shared. Area is the LEF footprint.

The count is over the estimate for these reasons:

- The two multiply lanes with their input stage and the accumulator file hold 48,535 cells, 57% of the netlist, which on their own come close to the whole estimate. At ``ACC_SLOTS`` = 5 the accumulator file holds 2,560 row flops (five slots of four 128-bit rows) and their merge logic.
- Buffers and inverters make up 14,526 cells (17.2%), and 4,672 of them drive nets that reach more than one unit.
- Scan adds no cells to this count, because the placement stage swaps each flop for its scan twin one for one. The swap adds 0.073 um2 on each of the 9,895 flops, 722 um2 in all.
- The routed netlist of run route-17 has 89,632 standard cells. The clock tree, 2,788 hold buffers and the repair buffers come on top of the synthesized count.

.. list-table:: Synthesized netlist by unit (run route-14)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - buffers and inverters
     - area (um2)
   * - ``host_rx``
     - 1,704
     - 389
     - 131
     - 229.7
   * - ``desc_queue``
     - 636
     - 196
     - 170
     - 93.3
   * - ``ingest``
     - 9,048
     - 1,309
     - 952
     - 1,164.4
   * - ``src_tx``
     - 1,540
     - 394
     - 175
     - 223.3
   * - ``stripe_buffer``, SRAMs included
     - 2,828
     - 598
     - 764
     - 11,584.5
   * - ``scheduler``
     - 924
     - 140
     - 161
     - 112.3
   * - ``gf_lane`` input stage and the bank selection before it, both lanes
     - 4,829
     - 266
     - 1,473
     - 440.4
   * - ``gf_lane`` past the input stage, both lanes
     - 24,642
     - 1,340
     - 2,183
     - 2,946.3
   * - ``acc_file``
     - 19,064
     - 2,645
     - 1,885
     - 2,632.4
   * - ``drain``
     - 7,628
     - 861
     - 1,187
     - 970.7
   * - ``ring_node``
     - 1,151
     - 292
     - 121
     - 163.8
   * - ``bridge_core``
     - 286
     - 94
     - 24
     - 44.0
   * - ``regs``
     - 3,950
     - 1,359
     - 564
     - 671.8
   * - ``reset_sync``, both domains
     - 8
     - 6
     - 2
     - 1.8
   * - top level (``acc_free`` and five flops named by synthesis)
     - 6
     - 6
     - 0
     - 1.7
   * - output ports only
     - 63
     - 0
     - 62
     - 3.0
   * - shared
     - 6,328
     - 0
     - 4,672
     - 417.0
   * - total
     - 84,635
     - 9,895
     - 14,526
     - 21,700.5

Measured rate
~~~~~~~~~~~~~

The rate is measured in steady state. A rate case sends a period of stripes back to back until it has 26 to 30 stripes, and the figure is the mean number of cycles between the last parity beats of consecutive stripes over the second half of them, leaving out the last. The first stripes run ahead while the buffer fills, and the last is encoded with no ingest beside it, so both are kept out. The limit of a case is the mean of 1,100 x k / 8 over the same stripes, and the figure ``stripe_cycles`` is that of the workload, at k = 8 and m = 4 with no back-pressure. Every case is at m = 4 (run bench-4).

.. list-table::
   :header-rows: 1

   * - case
     - cycles a stripe
     - limit
     - host alone
   * - ``workload``, k = 8 (``stripe_cycles``)
     - 1024.0
     - 1,100
     - 1,024
   * - ``rate_k7``
     - 896.0
     - 962.5
     - 896
   * - ``rate_k6``
     - 768.0
     - 825
     - 768
   * - ``rate_k5``
     - 640.0
     - 687.5
     - 640
   * - ``rate_k4``
     - 516.5
     - 550
     - 512
   * - ``rate_k4_k7``, k = 4 and 7 alternating
     - 709.17
     - 756.25
     - 704
   * - ``rate_k4_k6``, k = 4 and 6 alternating
     - 658.5
     - 687.5
     - 640
   * - ``rate_k4_k5``, k = 4 and 5 alternating
     - 600.5
     - 618.75
     - 576
   * - ``mixed``, k = 4, 5, 7 and 8
     - 768.0
     - 825
     - 768

With one k from 5 to 8 the engine keeps the host's pace exactly, so those cases catch only a loss of more than the 7% in the limit. The alternations are the tighter test: at four slots ``rate_k4_k7`` and ``rate_k4_k6`` fail (762.5 and 692.5 cycles).

Parity latency
--------------

The figure ``parity_latency_cycles`` counts ``clk`` edges from the one at which the SRAM samples the read of a slot's last input beat (edge 1 in the parity path table) to the one that loads row m - 1 of that slot into the ``par_`` output register. The interface specification limits it to 8 cycles with nothing else in flight, and the pipeline gives 7 at m = 4.

The latency run measures it on one stripe at k = 4 and m = 4 with ``par_tready`` held high. The testbench holds back the stripe's last host beat, checks that no output that depends on it has left, and then sends it, so exactly one slot is in flight. The run gave 7 (run bench-1).

The testbench itself drives and watches only the ports, because the sign-off builds of it may not look inside the design. ``tb/run_bench.sh`` adds a read probe (``tb/read_probe.sv``), bound into every ``sram_bank``, which records the time and address of each read as the SRAM samples it on its own clock pin. The latency run then measures the whole interval, from the probe's last read of slot 127 to the edge that loads row m - 1 into the ``par_`` output register. That is the edge before the beat is first seen at the port, since the port is driven straight from the register. The run fails when the interval is over 8 cycles, and with the probe built in it prints the measured interval as the figure.

Without the probe, as in sign-off's own runs, the figure still comes from the port. The run counts from the host handshake of the last beat and subtracts a front depth of five edges (``host_rx``, ``ingest``, the bank write flops, the SRAM write and the second read cycle of the two lanes). Every probe run measures that depth as well and fails when it is not five, so a change in the front of the pipeline stops ``make bench`` before it can move sign-off's figure unseen. On the current RTL the probe sees the read five edges after the handshake and the row 3 load seven edges after the read. With one register stage planted behind the SRAM read the run reports 8 and passes, since 8 cycles are within the limit, and with two it fails. With one planted ahead of the read the front-depth check fails (run bench-3).

Both failures were checked on scratch copies of the RTL. One register added after the lane products gives 8 cycles, which is still inside the limit, and two give 9, which fails the run. A register on the scheduler's view of ``ctx_slots`` moves the read to six edges after the handshake, which fails the front depth check while the interval stays at 7.

Clocks, resets and test
-----------------------

``clk`` has one tree for the flops, the clock gates and the SRAM clock pins. ``ring_clk`` drives only ``ring_node`` and the ring half of the register bridge, in the north-east corner. The two clocks are asynchronous in every mode. The rule for the SRAM clock pins is given under Timing budgets.

Each domain's ``reset_sync`` has three flops and gives two synchronous resets: ``rst_port_n`` from the second stage for the valid and ready flops of the ports, and ``rst_logic_n`` from the third for everything else. With ``test_mode`` high both follow the reset pin. The ASAP7 scan flops have no asynchronous reset, so all logic resets synchronously.

The register bridge is a four-phase request and acknowledge between ``ring_node`` and ``bridge_core``, with two-flop synchronizers on each level. Address and write data are held from the request until the acknowledge is seen, and the read data register in ``bridge_core`` is not reset. The core reset state reaches the ring side as a level that ``bridge_core`` raises in reset and holds until the ring side returns a seen level, so a core reset shorter than the synchronizer delay is still seen. While that level is high the ring side answers RESET at once and drops its request. After a core reset the core side accepts a request only after it has seen the request low, so a held request is never executed twice.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The interface specification, section Resets, gives what each reset alone does at the ports and registers. This is how the units get there.

A core reset alone (``rst_n`` low, ``ring_rst_n`` high) clears the queue, both stripe contexts, the port buffers and the ``src_tx`` and ``drain`` pipelines, and everything in them is lost. ``regs`` clears the counters, the profile valid bits and the written flags, and keeps the profile words. ``bridge_core`` raises its reset level, and ``ring_node`` then answers every request for this node with RESET at once. A request that was pending also gets RESET, unless the core had already answered it. Requests for other nodes and responses pass through as usual. After the release ``bridge_core`` waits for the request to fall before it takes a new one. Firmware must write every word of a profile again and commit it before a stripe can use it.

A ring reset alone (``ring_rst_n`` low, ``rst_n`` high) clears ``ring_node`` and the ring half of the bridge. ``ring_in_ready`` and ``ring_out_valid`` stay low, so the upstream node holds its flits, and only the flits already in the node and a pending bridge request are lost. If ``bridge_core`` had already taken that request, it completes the access, so a write may have taken effect, and then waits for the request to fall. ``ring_node`` raises no new request until the old acknowledge has fallen. The core runs on, and the stripes, profiles and counters are untouched.

Test
~~~~

Each mode has its own constraint file, which fixes ``test_mode`` and ``scan_en`` by case analysis.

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

The design is full scan with eight chains.

- Chains 0 to 6 hold the core flops, balanced in length, and chain 7 holds the ring flops, so no chain crosses a clock domain.
- No chain ends on the first stage of a synchronizer (the first flop of ``reset_sync`` or ``sync_2ff``).
- Synthesis maps every flop to ``DFFHQN``, and the scan swap replaces each with the ``SDFH`` of the same drive and threshold voltage. The ASAP7 ``SDFH`` has only an inverting output, like ``DFFHQN``, so the swap keeps every net. ``DFFHQx4`` is not used because it has no scan twin.
- The chains are stitched by location after global placement. Each chain takes a vertical strip of the core, and inside it the flops on one clock net (the free clock or one clock gate's output) are walked as a serpentine of their own, the walks joined nearest end to start. A shift hop then seldom crosses from one gated branch of the tree to another, whose arrivals differ by up to 50 ps, and needs fewer hold buffers.
- Every ``clock_gate`` takes ``scan_en`` as its test enable, so the gated flops shift.
- ``test_mode`` bypasses both reset synchronizers, so the tester drives ``rst_n`` and ``ring_rst_n`` straight to the logic.

The placement stage swaps the flops before global placement and stitches the chains after it. In run place-5 chains 0 to 6 hold 1,235 or 1,236 core flops each and chain 7 the 294 ring flops, and no flop is left out. The scan-out buffer of each chain replaces the tie cell that the RTL drives ``scan_out`` from.

Floorplan
---------

The outline is a rectangle whose core is 1.5 times as wide, east to west, as it is high, and standard cells and macros together fill 53% of the core. The floorplan script derives the outline from the synthesized netlist on every run. At RTL freeze the outline of that netlist is fixed and joins the locked limits.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit b88de07. From then on an RTL change needs a reason from a report, a review or a failing test, and its commit names it. The outline below was derived from that RTL's synthesized netlist (run place-5) and is written into the floorplan script as fixed numbers. The outline has been one of the locked limits since, so a later netlist is placed in it. The script stops when a netlist fills the frozen core to less than 51.5%, or to more than the placement density of 0.60 less 4 points, which leaves room for the scan swap (1.8 points at five slots) and the placement repair (1.0 point in run route-14).

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``bank_addr`` in ``stripe_buffer`` is a packed array
     - The whole sign-off run of route-2 failed the RTL compare on the eight bits of ``bank_addr[1]``. Synthesis had mapped the unpacked array as a memory of two 32-bit words, so its flops were named ``bank_addr[0][0..31]`` and ``bank_addr[1][0..31]`` and paired with the wrong RTL bits. As a packed array it keeps one flop per bit under the RTL's own index. The netlist's flop count is unchanged (8,942).
   * - ``write_data`` in ``stripe_buffer`` is held once for each bank pair (``write_data[p]`` feeds banks 2p and 2p + 1) and loads only on a write to its pair
     - In run route-10 the hottest standard-cell tile lay 93.7 um from the sensor keep-out, among the repeaters that carried the one shared write data register down the SRAM channels to all eight banks, at the write rate, and four placements before it had left the hot spot in the same channels. With a copy for each pair, the copies of the three other pairs hold still, and their wires switch a quarter as often on average. At placement the hot spot moved to 25.5 um of the keep-out, and with the pair gaps blocked to 5.5 um (run trial-3). The write latency and the bank timing are unchanged. The synthesized netlist goes from 78,040 cells and 8,942 flops to 80,134 cells and 9,326 flops, and the core's fill at the frozen outline from 52.9% to 53.5%.
   * - ``ring_node`` remembers a core reset seen while its request for this node is pending, and answers RESET when the request reaches the head
     - A read or write for this node that waited behind other flits while a short core reset came and went was executed after the reset and answered OK, since the node sampled the reset level only at the head (R3-1, run bench-4). One flop is added.
   * - ``ACC_SLOTS`` from 4 to 5
     - Stripes alternating k = 4 with k = 6 or 7 missed the rate at four slots in steady state (R3-2, run bench-4). The synthesized netlist goes from 80,134 cells and 9,326 flops to 84,635 cells and 9,895 flops, and the core's fill at the frozen outline from 53.5% to 55.1% (run route-14).

The derivation sums the footprints of all instances of the synthesized netlist and divides by 0.53. The core height is the square root of that area over 1.5, rounded up to whole rows of 0.270 um, and the width is 1.5 times the height, rounded up to whole sites of 0.054 um. The die adds a margin of 2.16 um, a whole number of sites and rows, on every side.

.. list-table::
   :header-rows: 1

   * - quantity
     - value at freeze (place-5)
   * - standard cells (footprint equals Liberty area)
     - 9,621 um2
   * - SRAM, eight footprints of 16.72 um by 84.0 um
     - 11,236 um2
   * - cells and macros by footprint
     - 20,857 um2
   * - core area at 53%
     - 39,353 um2
   * - core, 600 rows by 4,500 sites
     - 243.000 um by 162.000 um (39,366 um2)
   * - utilization
     - 0.530
   * - die
     - 247.320 um by 166.320 um

The synthesis report counts each SRAM at its Liberty area of 1,375.9 um2 rather than its footprint of 1,404.5 um2, so its total is lower than the footprint sum. The 1.5 to 1 ratio holds for the core, and with its margin the die is 1.49 to 1.

- The SRAM row lies along the south edge, flush with the core boundary, from bank 0 in the west to bank 7 in the east. It takes the south 84 um of the core's 162.0 um.
- The banks form four mirrored pairs. The west bank of each pair is mirrored (``MY``), so the pin edges of both banks face a channel of 12.0 um between them. The pairs are 20.4 um apart at the frozen outline. The macros obstruct M1 to M4 only, so the bank read and write buses cross the row on M5 to M7 and drop to the M4 pins in the channels.
- The three gaps between pairs hold no pins. Each carries a hard placement blockage over its full height, with the rows cut there, so cells settle in the pin channels or north of the row (``PAIR_GAPS`` = 1, the default). Without them the placer filled the gaps below the keep-out with ingest logic and bank-read buffers, which spread the clock arrivals (run trial-2) and put a hot spot there (run trial-3).
- During global placement each pair's channel mouth carries a placement blockage at 50% density, 20 um wide (the channel and 4 um on either side) and 16 um tall, centred on the top edge of the SRAM row. Without it the placer packed ingest write-data flops and their clock buffers into the mouths, and the hottest tile sat at the mouth between banks 2 and 3, 22.8 um from the keep-out (run route-16). With it the hottest tile lies beside the keep-out, 8.7 um from it (run route-17). The placement script removes these blockages before legalization, because the detailed placer reports the tap and end cells under a partial blockage as outside rows (DPL-0004).
- The thermal sensor keep-out is 15 um by 15 um, centred W/4 from the west edge and H/3 from the north edge of the core, at (62.9, 110.2) um from the die's south-west corner. It carries a hard placement blockage and a routing obstruction on M1 to M4. The rows are cut around it, so it gets no tap cells and no rails. The script stops if the keep-out comes within 2 um of the SRAM row.
- The multiply lanes and the accumulator file form one cluster around the keep-out, north of the west half of the SRAM row. The drain lies east of the cluster, with the ``par_`` output registers against the east edge.
- ``host_rx`` and ``ingest`` hold the west strip beside the host pins. The ingest write bus runs east along the top of the SRAM row, and the forward pipeline to ``src_`` runs along the north band.
- ``ring_node`` and ``regs`` sit in the north-east, under the ring pins.

The floorplan script sets two placement regions for this, found by query and sized from the netlist. A flop belongs to its unit by name. Every other cell belongs to the units of the registers that its outputs reach before the next register, so the multiply and merge logic goes with the flops it feeds. The cluster region holds the lane and accumulator flops and every cell that feeds only them. The lanes' input stage (``beat_*``) and the bank read multiplexers in front of it stay out of it, because they gather the read data of all eight banks and belong between the SRAM pins and the lanes. The drain region holds the drain's flops and its own logic.

- Both regions span the band from 1 um above the SRAM row to the north edge of the core.
- The cluster starts east of a strip for ingest, whose width gives the cells that feed only ``host_rx``, ``ingest`` and ``desc_queue`` a density of 0.62 in the band. It is as wide as its own cells need at the same density, plus the keep-out. The keep-out then lies in its western third, where the lanes settle next to the bank read data.
- The drain region takes the rest of the band to the east edge.
- Global placement keeps each group inside its region. The regions are removed before legalization, because the detailed placer keeps every cell outside a group out of its region, and the repair, tree and hold buffers join no group.

The regions are off by default (``PLACE_REGIONS`` = 0). In run route-4 global routing with them had not removed its overflow after 38 extra iterations and 70 minutes, while the same flow without them routed globally in under two minutes (run route-5). The cluster packs the lanes and the accumulator file at 0.82 of its region, and the drain region keeps other cells out of most of the north-east, so ingest, the register block and the source stream crowd into the SRAM channels. A region for the cluster alone diverged in global placement. The units are therefore placed by timing-driven placement from the pins and the SRAM row, as in route-3, and the cluster around the keep-out is not met.

In run place-6 (route-3's netlist) the cluster took 5,115 um2 of synthesized cells, about 0.82 of its region in global placement once the flops are scan flops and the cells carry the placer's padding. Setup was met at +17.2 ps at SS before the tree, against +11.7 ps without the regions. The lanes surround the keep-out and the accumulator file lies east of them. A first version with a region for each of ingest, the lanes, the accumulator file and a narrow drain strip diverged in global placement (the lanes region's overflow stayed above 0.9 while the wire length grew tenfold) and was dropped.

The script places the pins from the port list by interface. ``host_`` and ``desc_`` go on the west edge, ``src_`` and ``par_`` on the east edge, and the ring, clock, reset and test ports on the north edge. Each interface holds its buses in bit order with its single-bit control signals in the middle. The side pins are spread over the part of the edge above the SRAM row. The script stops if a port belongs to no edge. Layers and pitches are given in the integration notes.

Power grid
----------

The block has one supply domain (``VDD``, ``VSS``). Signals route on M1 to M7, and M8 and M9 carry the top grid, whose straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - core straps, also onto the SRAM M4 supply pins
     - 0.12
     - 0.072
     - 1.8
     - 0.3
   * - M6
     - core straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - straps
     - 0.544
     - 0.128
     - 5.4
     - 2.0
   * - M8, M9
     - top grid, block supply pins
     - 1.6
     - 0.4
     - 10.8
     - 4.0

Vias join M1 to M2, M2 to M5, and each layer from M5 up to the next. The M6 to M7 and M8 to M9 via arrays use cut pitches of 0.078 um and 0.114 um, wider than the tool's default, because the default arrays break the V6 spacing rule and the M8 to M9 rules in the GDS. Each SRAM has a 2 um halo, and the M5 straps that cross it connect to its M4 supply pins.

The static drop must stay within 2.5% per rail, with each SRAM taken as 3 mW and the standard cells at the workload run's activity. This is the block's own share, and the chip's drop comes on top.

The pitches come from the drop of run route-2, whose grid had M5 pairs every 5.4 um, M7 every 10.8 um and M8 and M9 every 21.6 um. The flow's own analysis (SS, the timer's default activity) read 41.8 mV on VDD, 6.6% of 0.63 V. The drop was small over most of the core and peaked over a cluster of XOR gates in the multiply lanes. With the resistance of one group of layers set near zero in turn, the M1 and M2 rails and their short stacks up to M5 carried most of the peak, the M5 to M7 straps about a third of it, and M8 and M9 almost nothing. Rail drop falls with the square of the distance between stacks, so the M5 pairs are three times as dense. At global route M5 had used 17% of its tracks and M7 3%, so the denser M5 and M7 straps (27% and 26% of their tracks) leave room for signals. M8 and M9 carry no signals and are doubled as well, which feeds M7 more often. On the placed netlist the flow's analysis went from 34.2 mV to 13.1 mV on VDD and from 36.1 mV to 15.3 mV on VSS with the M5 and M8/M9 changes alone. Sign-off's figure at the workload's activity is in the runs table.

Timing budgets
--------------

``ec_engine`` is one flat level with no hardened sub-blocks, so there is no hierarchy to time flat. Sign-off times that one level with extracted parasitics, in every mode at the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS, 0.63 V, 100 C
   * - core register to register
     - 941 ps less 30 ps setup uncertainty and the 5% derate
   * - input port to first flop
     - 941 - 470 - 30 = 441 ps
   * - output flop to port
     - 941 - 420 - 30 = 491 ps
   * - SRAM read to lane input
     - about 240 ps in the SRAM (218 ps typical with its 10% derate), leaving about 600 ps for the bank selection and wire after derate and setup
   * - ring ports
     - 5.0 - 2.0 - 0.15 = 2.85 ns
   * - clock crossings
     - one core period, by ``set_max_delay -ignore_clock_latency``, with no hold check

Port budgets count from the mean clock arrival at the block's registers. The resets and ``test_mode`` are bounded to one core period like the crossings, because they are asynchronous or static.

Hold is checked at FF with 8 ps uncertainty. Hold buffers must stay under 8% of the cell area and SLVT cells under 28% of the cells (9.8% after synthesis in run trial-1). The flops are LVT and the clock buffers SLVT, and the accumulator cluster is kept on a low-skew part of the tree. The hold budget counts the SRAM inputs as well as the accumulator's write-back and bypass paths. The SRAM has a flat 50 ps hold time on all 1,104 input pins, so its clock pins are sinks of the register tree and must arrive no later than the flops that drive its inputs, the write data flops of its pair among them. No hold buffer may drive an SRAM input: every hold repair of the flow runs with the SRAM input nets marked dont-touch, so a miss at an SRAM pin is buffered ahead of the pin's driver, and each stage's report stops the flow if a hold buffer drives one (route-12 had one, from the global-route repair, on bank 0's ``ce_in``).

The plan gives the tree of ``clk`` two budgets of its own at SS, checked on the final layout: 350 ps of insertion delay to the latest sink and 60 ps of skew over the register clock pins. With 5% early and late derates, a chip timer puts about a tenth of the block's insertion delay on each port path as clock pessimism, so 350 ps keeps that near 35 ps, about the setup uncertainty. The skew budget is two setup uncertainties. Sign-off checks the registers on port paths apart from these, against the mean arrival.

The accumulator rows hang behind five clock gates of 528 sinks each, the drain's slots behind one of 384, and the profile words behind 36 small gates. These gated branches are the deepest part of the tree, and the tree builder delays the free registers to match them. Without that balancing the accumulator rows arrive up to 140 ps after the free registers (run place-6), which is why the skew budget cannot be met by a faster free tree alone. Two settings shorten every path instead. Leaf clusters of up to 30 sinks within 60 um take one level off the register tree, and SLVT buffers with a BUFx16f root and a BUFx16f at the ``clk`` pin take about 40 ps off each level. ``ring_clk`` gets a BUFx16f at its pin too, so that the chip's driver sees one buffer input rather than the wire to the ring tree's root. The SLVT share of the cells rises by about one point. On place-6 the tree went from 313 to 384 ps at SS to 273 to 316 ps. The SRAM clock pins stay off the tree builder and are hung on the register tree afterwards, ahead of their input flops. The global router keeps the clock nets above the leaves on M5 to M7, since the tree builder estimates clock wires with the resistance of M5; leaf nets are routed as signals. On route-15's tree, global routing with those nets on M4 to M7 gave a register spread of 62.2 ps at SS and with them on M5 to M7 56.4 ps (latest 347.4 ps against 336.8 ps).

The ``fakeram_256x128`` Liberty has a single typical view, which serves both corners and carries the 10% derate. Every figure that rests on it is an estimate. That covers the SRAM read budget above, the slack of paths into and out of the banks, hold at the SRAM inputs and the 3 mW per SRAM.

Run place-5 placed the design with scan flops and clock gates at a setup WNS of +27.7 ps at SS with ideal clocks. The runs before it (trial-1 at -77.1 ps, place-3 at -94.4 ps) led to the RTL changes that their records give. After the tree, routing and extraction, run route-2 missed setup by 25.4 ps on 20 endpoints and hold by 4.8 ps on 12. Global route then repaired with 10 ps of setup and 15 ps of hold margin, which covers what the two figures lose from global route to the extracted layout, and the port buffer at ``clk`` brought the tree in earlier. Run route-3 met setup after extraction with 9.2 ps to spare and missed hold by 3.2 ps at FF in the flow's own timing. The ECO stage closed both on its estimates, but its detailed route stopped on a pin without an access point, so route-3 was finished without it. The ECO stage now works in two rounds. The first repairs the clock nets on the extracted layout: a clock driver gets a larger clock buffer, never a data buffer, sibling leaves are sized together, and a leaf or level-4 net whose driver is already at the largest size is split, which took the late lane 0 registers in the gap between banks 3 and 4 in by about 100 ps (run route-7). It then repairs slew, setup and hold. Because it times the split nets on an estimate, a second round extracts the routed result and repairs setup and hold once more. Run route-8 met setup by 16.2 ps at SS and hold by 4.8 ps at FF that way, and run route-9 built the same layout from a clean checkout, but skew stayed at 67.0 ps. The second round now starts with a clock balance step on the extracted layout: it sizes the clock buffers above the latest and the earliest register pin one step at a time (BUFx12, BUFx16f, BUFx24) toward 55 ps, never splitting or moving a net. At these loads a BUFx24 leaf clocks its registers later than a BUFx16f, so the step undid the first round's sibling sizing in the gap between banks 3 and 4, and slowed the buffer below the drain's slot gate, whose registers were the earliest. Run route-10 then met skew at 53.6 ps and insertion at 301.7 ps at SS, setup by 5.4 ps and hold by 5.0 ps. Run route-11 showed that the first round's clock-pin rule, 50 ps at SS, lay well inside sign-off's measure of 60 ps at TT: it sized 104 leaves from BUFx16f to BUFx24, 142 pins were still over 50 ps at SS after it, and the spread grew from 58.3 to 71.5 ps once the round was routed. The first round now times the routed layout at TT alone (``flow/clock_slew_tt.tcl``) and splits each leaf with a pin over 54 ps, 90% of the limit, toward that pin; a pin over the limit still on its leaf after a split splits it again, up to three splits a leaf, and a leaf is sized up only where it cannot be split. In run route-12 the routed layout had 48 pins over 54 ps at TT (worst 66.5 ps) under five leaves; the round made six splits, sized no clock buffer, and its detailed route took 25 minutes against route-11's 64. A split then moves the leaf's driver to the centre of the loads that it keeps, so that no part of a leaf is left to one side of its driver (in run route-14 such a part came out of the route at 62.9 ps at TT, and a BUFx24 in the driver's place gave only 62.2 ps, since the wire sets the slew). The move is routed and extracted within the first round, before the timing round balances the tree: in run route-15, where the timing round made such moves after its own balance, the rerouted level-1 net left accumulator entry 0 about 10 ps later and the spread at 65.2 ps; in run route-16 the first round moved 9 drivers, its routed layout had no clock pin over 52.3 ps at TT, and the spread ended at 54.7 ps. The timing round still moves the driver of a leaf with a pin over 57 ps at TT to the centre of its loads, and it runs twice: the second pass balances and repairs on the first pass's own routed and extracted layout. The resizer builds a net's tree from its global route, and in route-15 one data net's route reached one of its 22 loads, which stopped setup repair (RSZ-0074); a repair that stops so runs again with the estimates of the nets it changes taken from placement.

Verification
------------

The testbench drives and watches only the ports. It checks every output beat, every ring response and the error counters against case files made by the reference model, and it fails a run on any mismatch, a stalled output that changes, or an idle time-out.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checks
   * - ``workload``
     - ``workload``
     - 27 encode stripes at k = 8 and m = 4, every third with reference tags across the 32-bit wrap, holds the steady rate to 1,100 cycles and prints ``stripe_cycles``
   * - ``latency``
     - ``latency``
     - one stripe at k = 4 and m = 4 with its last host beat held back, no early output, and prints ``parity_latency_cycles``
   * - ``rates``
     - ``rate_k4`` to ``rate_k7``, ``rate_k4_k7``, ``rate_k4_k6``, ``rate_k4_k5``, ``mixed``
     - 26 to 30 stripes of each k from 4 to 7, of k = 4 alternating with 7, 6 and 5, and of mixed k (4, 5, 7, 8), all at m = 4, each against the mean of 1,100 x k / 8 cycles a stripe in steady state
   * - ``rebuild``
     - ``rebuild_single``, ``rebuild_double``
     - single erasure from row 0 at k = 6 with prediction, a planted reference tag error and a stale guard, then a double erasure with a general decode matrix and no prediction
   * - ``errors``
     - ``errors``
     - guard, reference tag, early and missing ``host_tlast`` errors at k = 4 and m = 2, with the inverted guards and poisoned parity that follow
   * - ``backpressure``, seeds 1 and 3
     - ``rate_k6``
     - random gaps in host and descriptor valid and in ``src_tready`` and ``par_tready``
   * - ``backpressure_errors``, seed 2
     - ``errors``
     - the error case under the same gaps
   * - ``core_reset``
     - ``rate_k4``, ``latency``
     - reset in mid-traffic with a ring read during it (RESET) and a restart, a reset swept across a counter read in ten steps, a profile written across a reset whose commit returns ERROR, and 36 reads and writes for this node held in the node behind other flits over a short reset, each answered RESET with nothing done
   * - ``ring_reset``
     - ``workload``
     - ring reset with flits in the node while stripes run, only flits taken before the release lost, a read taken at the first chance after the release, and the stripes complete
   * - ``ring_access``
     - ``reload``
     - BUSY on a write to a running profile, reload of a profile that a queued descriptor waits for, register map statuses, and forwarding of requests and responses

Each case is a folder ``tests/cases/<case>/`` of hex files, one value a line, which the testbench reads with ``$readmemh``. The files hold one pass of the case, and the testbench sends the pass as many times as ``sizes.hex`` gives, checking each output beat against its place in the pass and the counters against the sum over the passes. The reference model's case generator writes them (``make cases``), and they are committed with it.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - contents
   * - ``sizes.hex``
     - 32 bits
     - line counts of ``ring``, ``desc``, ``host``, ``src``, ``par`` and ``ring2``, then the number of passes
   * - ``ring.hex``
     - 48 bits
     - register writes before traffic, address (16) above data (32)
   * - ``ring2.hex``
     - 48 bits
     - register writes sent during traffic (the profile reload)
   * - ``desc.hex``
     - 64 bits
     - descriptors in order
   * - ``host.hex``
     - 193 bits
     - host beats, ``tlast`` above ``tuser`` above ``tdata``
   * - ``src.hex``, ``par.hex``
     - 196 bits
     - expected output beats, ``tdest`` (3) above ``tlast``, ``tuser`` and ``tdata``
   * - ``counts.hex``
     - 32 bits
     - expected ``GUARD_ERRORS``, ``REFTAG_ERRORS``, ``FRAME_ERRORS``, ``PREDICT_ERRORS`` and ``STRIPES_DONE`` after one pass

Sign-off judges the two figures against their limits and repeats the runs for coverage and mutants. A mutant inverts or sticks one bit of an operator, condition, constant or register, or drops a reset, and the runs must catch 26 of 30 drawn over all modules and 14 of 20 more drawn in control logic. The mutant check passed in run bench-1, and its survivors are listed there as open test weaknesses. Coverage asks for 90% of the lines and branches over all runs together. It joins at RTL freeze and has not been run.

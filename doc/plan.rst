ec_engine plan
==============

``ec_engine`` checks host writes that carry T10 protection information, forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8). Rebuilds run decode matrices through the same path. It is one flat hard macro on ASAP7 with eight ``fakeram_256x128`` SRAMs, and it is timed flat, since there is no hierarchy of hardened blocks. What is seen at the ports and registers is given in the interface specification. This note gives the structure behind it.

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
     - eight ``sram_bank`` wrappers (``u_bank_0`` to ``u_bank_7``), write and read ports, eight-to-one read selection for each lane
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

Edges are counted from the one at which the SRAM samples a slot's last read.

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

Row 3 at m = 4 is in the output register seven cycles after the SRAM read, one inside the limit.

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

Clocks, resets and test
-----------------------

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

Each domain's ``reset_sync`` has three flops and gives two synchronous resets: ``rst_port_n`` from the second stage for the valid and ready flops of the ports, and ``rst_logic_n`` from the third for everything else. With ``test_mode`` high both follow the reset pin. The ASAP7 scan flops have no asynchronous reset, so all logic resets synchronously.

The register bridge is a four-phase request and acknowledge between ``ring_node`` and ``bridge_core``, with two-flop synchronizers on each level. Address and write data are held from the request until the acknowledge is seen, and the read data register in ``bridge_core`` is not reset. The core reset state reaches the ring side as a level that ``bridge_core`` raises in reset and holds until the ring side returns a seen level, so a core reset shorter than the synchronizer delay is still seen. While that level is high the ring side answers RESET at once and drops its request. After a core reset the core side accepts a request only after it has seen the request low, so a held request is never executed twice.

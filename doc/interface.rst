ec_engine interface
===================

The engine has two clocks. ``clk`` (941 ps) runs everything except the register ring, which runs on ``ring_clk`` (5.0 ns, asynchronous). Every port below belongs to one of them. ``ring_clk`` must never run faster than ``clk``. It may stop while the ring is idle and ``rst_n`` is high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock, core reset (active low, asynchronous assertion)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock, ring reset (active low, asynchronous assertion)
   * - ``host_tdata``, ``host_tuser``, ``host_tlast``, ``host_tvalid``
     - in
     - 128, 64, 1, 1
     - clk
     - host sector stream
   * - ``host_tready``
     - out
     - 1
     - clk
     - host stream ready
   * - ``desc_data``, ``desc_valid``
     - in
     - 64, 1
     - clk
     - stripe descriptors
   * - ``desc_ready``
     - out
     - 1
     - clk
     - descriptor ready
   * - ``src_tdata``, ``src_tuser``, ``src_tdest``, ``src_tlast``, ``src_tvalid``
     - out
     - 128, 64, 3, 1, 1
     - clk
     - forwarded source sectors
   * - ``src_tready``
     - in
     - 1
     - clk
     - source stream ready
   * - ``par_tdata``, ``par_tuser``, ``par_tdest``, ``par_tlast``, ``par_tvalid``
     - out
     - 128, 64, 2, 1, 1
     - clk
     - parity (or rebuilt) sectors
   * - ``par_tready``
     - in
     - 1
     - clk
     - parity stream ready
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - ring_clk
     - flits from the upstream ring node
   * - ``ring_in_ready``
     - out
     - 1
     - ring_clk
     - ring input ready
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - ring_clk
     - flits to the downstream ring node
   * - ``ring_out_ready``
     - in
     - 1
     - ring_clk
     - ring output ready
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - test controls, both 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk, ring_clk
     - scan chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

All streams follow AXI4-Stream rules. A transfer happens at a rising edge where valid and ready are both high. A source holds valid and the payload until the transfer, and ready may rise or fall at any time. Every output is driven from a flop.

Stripes and descriptors
-----------------------

A stripe has k source fragments (1 to 8) and m parity fragments (0 to 4). A fragment contributes one chunk of 2 KiB, which is four sectors of 512 bytes, each sent as 32 beats of 16 bytes. A stripe therefore carries 4k host sectors, in fragment-interleaved order: host sector s belongs to fragment ``f = s mod k`` as chunk sector ``c = s div k``. The beat index of a chunk is ``j = 32c + b`` for beat ``b`` of the sector (0 to 127).

A descriptor is accepted on ``desc_`` for each stripe, ahead of or during its host data. Up to two descriptors are queued. Descriptors start stripes in order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - encode: expected reference tag of host sector 0. Sector s expects this value plus s (modulo 2^32). Ignored by a rebuild.
   * - 61:32
     - drive row. Chunk sector c of every fragment of the stripe carries reference tag ``4 x row + c`` (modulo 2^32) on the drives.
   * - 63:62
     - profile, 0 to 3

A stripe starts when its descriptor is at the head of the queue, its profile is valid, the engine has a free stripe context (two contexts exist, used alternately), and every host beat of the stripe before it has passed the checks. Until then ``host_tready`` stays low, except that one beat of it can be transferred once the first three conditions hold and every beat of the stripe before it has been transferred. That beat waits in the host port buffer and is used with the profile in force at the start. A descriptor whose profile is not valid waits at the head of the queue and holds back those behind it.

Sector format and checks
------------------------

Byte i of a beat is ``tdata[8i+7:8i]``. Byte 0 of a sector is byte 0 of its first beat. The 64-bit tuple is on ``tuser`` of the sector's last beat: guard in bits 63:48, application tag in 47:32, reference tag in 31:0. ``tuser`` of other beats is ignored on input and driven to zero on output.

The guard is the CRC-16 with polynomial 0x8BB7, zero seed, no reflection and no final inversion, over the sector's 512 bytes in order, each byte most significant bit first. (The check value of the ASCII string ``123456789`` is 0xD0DB.)

The engine frames sectors by its own beat count: every sector is 32 beats, and beat 31 carries the tuple. ``host_tlast`` is checked against that count.

Each host sector gets three checks:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
     - counter
   * - guard
     - the received guard differs from the CRC of the received data
     - ``GUARD_ERRORS``
   * - reference tag
     - encode: the received tag differs from descriptor bits 31:0 plus s. Rebuild: it differs from ``4 x row + c``
     - ``REFTAG_ERRORS``
   * - framing
     - ``host_tlast`` is high on a beat other than 31 (early), or low on beat 31 (missing). A sector counts at most once
     - ``FRAME_ERRORS``

A sector that fails any check is a failed sector. Its data is still stored and used, but the failure is marked as described under the outputs, so that a drive rejects every sector that carries or is built from it.

A host beat passes the checks once at most two earlier source beats wait to leave on ``src_`` (a rebuild's beat without waiting for ``src_``). A failed sector is counted when its last beat passes the checks.

Source stream
-------------

An encode forwards every host sector on ``src_`` in host order, beat for beat, with ``src_tdest = f`` and ``src_tlast`` on beat 31. The tuple on the last beat is rewritten for the drive.

.. list-table::
   :header-rows: 1

   * - tuple field
     - value
   * - guard (63:48)
     - the received guard, or for a failed sector the bit-inverted CRC of the received data
   * - application tag (47:32)
     - the received application tag
   * - reference tag (31:0)
     - ``4 x row + c``

A rebuild forwards nothing on ``src_``.

Parity stream
-------------

Each profile holds a matrix ``C`` of four rows by eight columns of GF(2^8) coefficients (polynomial 0x11D, so x^8 = x^4 + x^3 + x^2 + 1). For a stripe with k inputs and m outputs, output row r (0 to m - 1) is, byte for byte,

``P_r[j] = sum over f < k of C[r][f] x D_f[j]``

where ``D_f[j]`` is beat j of input fragment f and the sum is XOR. An encode's inputs are the source fragments and its outputs the parity fragments. A rebuild's inputs are the surviving fragments, in the order that the decode matrix expects, and its outputs are the rebuilt fragments.

The parity stream sends, for each stripe with m of 1 or more, beats ``j = 0`` to ``127`` in order, and for each beat the rows 0 to m - 1 in order, with ``par_tdest = r``. ``par_tlast`` is high on beats with ``j mod 32 = 31``, where ``par_tuser`` carries the output sector's tuple.

.. list-table::
   :header-rows: 1

   * - tuple field
     - value
   * - guard (63:48)
     - CRC of the output sector, bit-inverted if the chunk sector is poisoned
   * - application tag (47:32)
     - the same code applied to the application tags: each of its two bytes is ``sum over f < k of C[r][f] x`` that byte of fragment f's chunk sector c tag
   * - reference tag (31:0)
     - ``4 x row + c``

Chunk sector c of a stripe is poisoned when any of its k input sectors failed a check, or when the row 0 guard prediction for it mismatches.

Row 0 guard prediction
~~~~~~~~~~~~~~~~~~~~~~

When row 0 of the stripe's profile is 0x01 in every column below k, row 0 is the XOR of the inputs, and since the CRC is linear its guard must equal the XOR of the k received guards of chunk sector c. The engine compares the two on each row 0 sector. A mismatch increments ``PREDICT_ERRORS`` and poisons that chunk sector, so that all m of its output sectors leave with inverted guards. When row 0 is anything else, no comparison is made. Note that a failed guard check on an input sector also makes the prediction mismatch.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With no back-pressure and the host sending every cycle, stripes of k from 4 to 8 and m up to 4 complete at 1,100 x k / 8 cycles a stripe or better (the host needs 128 x k cycles a stripe). From the SRAM read of a slot's last input beat to the loading of that slot's row m - 1 beat into the ``par_`` output register takes at most 8 cycles when nothing else is in flight. With nothing else in flight, the SRAM samples the last read of a stripe's last slot 3 + ceil(k / 2) edges after the host transfer of the stripe's last beat, and row m - 1 of that slot is loaded 3 + m edges later, 6 + ceil(k / 2) + m edges after the transfer.

Register ring
-------------

The register ring is a chain of nodes on ``ring_clk``, joined by 64-bit valid/ready links. The engine holds one node. A ring master sends request flits and receives the responses after they have gone round.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - response (1) or request (0)
   * - 62
     - write (1) or read (0)
   * - 61:58
     - hops: the number of nodes a request passes before its target
   * - 57:56
     - status of a response: 0 OK, 1 ERROR, 2 BUSY, 3 RESET; 0 in a request
   * - 55:48
     - tag, returned unchanged
   * - 47:32
     - register word address
   * - 31:0
     - write data in a request, read data in a read response, the write data again in a write response

A node forwards responses unchanged, and forwards a request with hops above 0 with hops decreased by one. A request that arrives with hops 0 is for this node, which executes it and sends the response in its place. A response keeps the request's write flag, hops and address. Flits leave in the order they arrived. While a request for this node is being executed, the node accepts no further flits.

Statuses:

- OK: the access was done.
- ERROR: unmapped address, write to a read-only register, or a refused commit. Nothing changed, and a read returns zero.
- BUSY: a write or commit to a profile that a stripe holds. Nothing changed.
- RESET: the core was in reset, or was reset while the request was pending. The request may or may not have taken effect, and a read returns zero.

Register map
~~~~~~~~~~~~

Addresses are word addresses, and every register is 32 bits.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0xEC0E0001
   * - 0x001
     - ``STATUS``
     - RO
     - [1:0] descriptors queued, [3:2] stripe context in use (a bit for each context), [7:4] profile valid bits, [11:8] profile busy bits
   * - 0x010
     - ``GUARD_ERRORS``
     - RW
     - input sectors that failed the guard check
   * - 0x011
     - ``REFTAG_ERRORS``
     - RW
     - input sectors that failed the reference tag check
   * - 0x012
     - ``FRAME_ERRORS``
     - RW
     - input sectors with an early or missing ``host_tlast``
   * - 0x013
     - ``PREDICT_ERRORS``
     - RW
     - row 0 guard prediction mismatches
   * - 0x014
     - ``STRIPES_DONE``
     - RW
     - stripes completed, in order. A stripe completes when its last parity beat leaves the engine, or for m = 0 once every host beat of the stripe has passed the checks and every earlier stripe has completed
   * - 0x100 + 16p
     - ``PROFILE_CONFIG[p]``
     - RW
     - [3:0] k, [6:4] m, [8] rebuild
   * - 0x101 + 16p + w
     - ``PROFILE_COEF[p][w]``
     - RW
     - w = 2r + h for w = 0 to 7: byte i holds ``C[r][4h + i]``
   * - 0x10F + 16p
     - ``PROFILE_COMMIT[p]``
     - RW
     - write: commit. Read: [8:0] written flags of config and coefficient words 0 to 7, [31] valid

Bits that the table does not name read as zero, and ``PROFILE_CONFIG`` stores only its fields.

The counters are 32 bits, saturate at 0xFFFFFFFF, and are cleared by any write. A counter that is written in the cycle that it counts an event clears.

Profiles
~~~~~~~~

Each profile holds k, m, whether the stripe is a rebuild, and the matrix C. A stripe uses a profile only while it is valid.

- A write to any word of a profile stores the data, sets the word's written flag, and clears the valid bit.
- A commit sets the valid bit if every one of the profile's nine words has been written since the last core reset, k is 1 to 8 and m is 0 to 4. Otherwise it returns ERROR and leaves the profile invalid.
- Core reset clears the valid bits and the written flags. The stored words are not reset, so firmware must write every word again after a core reset before it can commit.
- From the start of a stripe until its last parity beat is in the two-beat ``par_`` output buffer (for m = 0, until the stripe completes), the stripe holds its profile. A write or commit to a held profile returns BUSY and changes nothing, including a write in the same cycle as the stripe starts. A descriptor waiting in the queue holds nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ingest write and scheduler read on one bank in one cycle
     - the write goes first, and the read waits for a later cycle. Reads never see a beat before its write
   * - both multiply lanes on one accumulator entry
     - both products are merged in the same cycle (entry ^= p0 ^ p1)
   * - drain read against a merge into the same slot
     - cannot happen: a slot is drained only after its last merge
   * - ring write against a running stripe
     - BUSY, nothing changes (see Profiles)
   * - ring write to a profile that a queued descriptor names
     - done; the descriptor waits until the profile is committed again
   * - descriptor against an invalid profile
     - waits at the head of the queue
   * - counter write against a counted event in one cycle
     - the counter clears, and that event is lost
   * - bridge request against a core reset
     - RESET status, or OK if the core had already answered. A request still waiting in the node behind other flits when the core is reset is answered RESET and not executed. Never zero with an OK status for a read that was not done
   * - bridge request against a ring reset
     - the request is lost; a write may or may not have taken effect
   * - host beat against a core reset
     - ``host_tready`` is low from the third ``clk`` edge after ``rst_n`` falls until release

Resets
------

Each domain has its own reset pin, synchronized to its clock by three flops. The second flop resets the valid and ready flops of the ports and the third resets the logic behind them. Every flop resets synchronously, so a reset acts only at edges of its own clock. The port flops enter reset one edge before the logic and leave it one edge earlier, so that no transfer completes on logic in reset. Everything in flight in a domain is lost at its reset. There is no software reset, and no register resets the core.

.. list-table::
   :header-rows: 1

   * - step
     - edge of the domain clock
   * - port flops cleared, ports low
     - third edge after the pin falls
   * - logic cleared
     - fourth edge after the pin falls
   * - first normal update of the port flops
     - third edge after the pin rises
   * - first normal update of the logic
     - fourth edge after the pin rises

At power-up every flop starts in an arbitrary state, the synchronizer included. Until the third edge with the pin low, the ports of a domain can therefore show any value, and a valid or ready output (``ring_out_valid`` or ``host_tready``, for example) may be high at any of the first three edges. A neighbour must ignore the ports of a domain until its reset pin has been released. The port flops cannot clear sooner unless the pin reaches logic beyond the first synchronizer stage, which the reset scheme does not allow.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - after ``rst_n`` alone
     - after ``ring_rst_n`` alone
   * - ``host_tready``
     - low from the third ``clk`` edge after the fall. After the release it stays low until a descriptor names a profile that has been committed again
     - unchanged
   * - ``desc_ready``
     - low from the third ``clk`` edge after the fall, high from the third edge after the rise (the queue is empty)
     - unchanged
   * - ``src_tvalid``, ``par_tvalid``
     - low from the third ``clk`` edge after the fall until a new stripe sends
     - unchanged, and the stripes continue
   * - data, user, dest and last of ``src_`` and ``par_``
     - may change, with no meaning while valid is low
     - unchanged
   * - ``ring_in_ready``, ``ring_out_valid``
     - unchanged, because the ring keeps running. Requests for this node are answered RESET at once
     - low from the third ``ring_clk`` edge after the fall. ``ring_in_ready`` is high from the third edge after the rise (the node is empty), and ``ring_out_valid`` stays low until the node sends a flit
   * - ``ring_out_data``
     - unchanged
     - may change, with no meaning while ``ring_out_valid`` is low
   * - ``scan_out``
     - tied low in the RTL, and the last flop of each chain in the layout
     - as for ``rst_n``

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit and register group
     - after ``rst_n`` alone
     - after ``ring_rst_n`` alone
   * - port valid and ready flops of ``host_rx``, ``desc_queue``, ``src_tx`` and the ``drain`` output buffer
     - cleared by the port reset
     - kept
   * - ``host_rx`` buffer and ``desc_queue`` occupancy
     - empty, and the beats and descriptors held are lost
     - kept
   * - ``ingest`` stripe state (active stripe, context valid and slot flags, check, event and forward valid flags)
     - cleared. The next stripe takes context 0 and starts at bank 0
     - kept
   * - ``scheduler`` open slot and read tags, ``gf_lane`` valid flags
     - cleared
     - kept
   * - ``acc_file`` rows, CRC and done flags
     - cleared, because the reset opens every entry's clock gate
     - kept
   * - ``drain`` slot sequence, context release and event flags
     - cleared
     - kept
   * - ``stripe_buffer`` chip enables and write enables
     - cleared, and the SRAM contents are kept
     - kept
   * - ``regs`` error counters
     - zero
     - kept
   * - ``regs`` profile valid bits, written flags and pending word loads
     - cleared
     - kept
   * - ``regs`` profile words (``PROFILE_CONFIG``, ``PROFILE_COEF``)
     - kept
     - kept
   * - ``bridge_core`` handshake (state, ``br_ack``, ``bus_req``)
     - waits for the request to fall, with the acknowledge and the bus request low
     - kept. A request that the core half had taken is completed, and the core half then waits for the request to fall
   * - ``bridge_core`` core reset level (``br_core_reset``)
     - raised, and held until the ring side returns the seen level
     - kept
   * - ``ring_node`` skid buffer and pending flag
     - kept
     - cleared, and the flits held are lost
   * - ``ring_node`` access state, ``br_req`` and ``br_reset_seen``
     - kept. While the core reset level is seen, requests for this node are answered RESET, a pending one included unless the core had already answered it
     - idle, with the request and seen levels low
   * - ``sync_2ff`` and ``reset_sync`` flops
     - never reset
     - never reset

Unreset state
~~~~~~~~~~~~~

The following registers are left without a reset on purpose.

.. list-table::
   :header-rows: 1

   * - registers
     - why this is safe
   * - data, user, dest and last registers behind a valid flag (``host_rx``, ``desc_queue``, ``src_tx``, ``drain``, ``ingest``, ``scheduler``, ``gf_lane``), and ``head_data``, ``skid_data`` and ``ring_out_data`` in ``ring_node``
     - They are used only while their valid flag is set, and every valid flag is reset.
   * - ``ingest`` stripe context fields (base bank, k, m, profile, row, side information)
     - They are loaded at the stripe start and read only while the context valid flag is set.
   * - SRAM contents, ``bank_addr``, ``write_data`` and the read bank pipeline in ``stripe_buffer``
     - A slot is read only after its beat has been written, and the chip enables are reset.
   * - ``config_value`` and ``coef_value`` in ``regs``
     - A stripe uses a profile only while its valid bit is set, and a commit needs all nine words written since the last core reset. A read returns the word held, which is arbitrary after power-up until it is written.
   * - ``write_data``, ``bus_rdata`` and ``bus_status`` in ``regs``
     - They are loaded with every bus request, and the word loads and ``bus_ack`` are reset.
   * - ``bus_write``, ``bus_addr`` and ``bus_wdata`` in ``bridge_core``
     - They are loaded with the request and used only while ``bus_req`` is high.
   * - ``br_rdata`` and ``br_status`` in ``bridge_core``
     - The ring side loads them only on the synchronized acknowledge. They must keep their value across a core reset, so that an answer given just before the reset does not turn into zero with an OK status.
   * - ``br_write``, ``br_addr`` and ``br_wdata`` in ``ring_node``
     - They are loaded while the node is idle, one edge before the request rises, and held until the acknowledge has fallen.
   * - ``answer_status`` and ``answer_data`` in ``ring_node``
     - They are loaded with RESET and zero on every idle edge, so a response never carries an answer from before a ring reset.
   * - synchronizer flops of ``bridge_core`` (request, seen level) and ``ring_node`` (acknowledge, core reset level)
     - They keep sampling through a reset and follow their source within two edges, while the logic is cleared only at the fourth edge. A reset on the core pair would show a held request as low after a core reset, and the core half would then execute it a second time.
   * - ``stage_1`` to ``stage_3`` of ``reset_sync``
     - They carry the reset itself.

With ``test_mode`` high the synchronizers are bypassed so that ``rst_n`` and ``ring_rst_n`` act directly, and clock gates pass the clock while ``scan_en`` is high.

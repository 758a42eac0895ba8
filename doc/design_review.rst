ec_engine design review
=======================

The plan was read against the requirements by reviewers who had no part in it, each working concrete cases through it. Every finding below was shown by a failing case. The last column names the testbench run (``+test=NAME``) or flow run that covers it. A later reading of the plan added R2-1 to R2-4. R3-1 and R3-2 are faults that release 1.1 showed in its bench, worked through the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - k = 6, m = 4, four slots: the single ``par_`` stream takes 4 beats a slot, so the 8 windows on unshared banks give 8 slots each, not 10.7. Every k from 4 to 8 has no margin at m = 4.
     - serious
     - throughput table with the drain bound; the drain takes the next slot in the cycle after the last row leaves, across stripes; ``ACC_SLOTS`` raised if the rate runs fail
     - ``workload`` (``stripe_cycles``), ``rates`` (k = 4 to 7, alternating and mixed k)
   * - DR-2
     - rebuild at k = 4 from row 100: surviving sectors carry 400, 400, 400, 400, 401 and so on, but base + s was expected, so 14 of 16 sectors count as errors
     - serious
     - a rebuild checks ``4 x row + (s div k)`` and ignores descriptor bits 31:0
     - ``rebuild`` (clean stripe, and a planted tag error that is counted)
   * - DR-3
     - two-erasure rebuild with a general row 0: the XOR of the input guards is not the guard of the output, so every row 0 sector counts as a mismatch
     - minor
     - prediction only when row 0 is 0x01 in every column below k
     - ``rebuild`` (double erasure counts none; single erasure catches a corrupted guard)
   * - DR-4
     - ``rst_n`` falls before edge E1 with the host streaming; with two synchronizer flops ``host_tready`` clears only at E3, and the beat taken at E3 lands on logic in reset
     - serious
     - three-flop synchronizer; port valid and ready flops reset from the second stage, the logic from the third
     - ``core_reset`` (ports low from the third edge, transfer in the first cycle after release)
   * - DR-5
     - a descriptor accepted between two writes of a profile reload runs on half the new matrix; after a core reset the first stripe runs on a cleared profile
     - serious
     - profile valid bit cleared by reset and by any write, set by commit; stripes start only on a valid profile; writes to a held profile return BUSY
     - ``ring_access`` (reload during traffic, BUSY), ``core_reset`` (first stripe waits for the commit)
   * - DR-6
     - ring reset held for 10 ring cycles while the upstream node sends: with valid and data only, the node drops the flits
     - serious
     - valid and ready on the ring, ``ring_in_ready`` low in reset
     - ``ring_reset``
   * - DR-7
     - core acknowledges a read at T and ``rst_n`` falls at T + 0.5 ns: the ring side reads a data register that the reset has cleared, zero with an OK status
     - minor
     - the bridge read data register is not reset
     - ``core_reset`` (reset swept across a counter read)
   * - DR-8
     - at FF the SRAM's 50 ps hold plus 8 ps uncertainty exceeds a flop's clock-to-output, so all 1,104 SRAM input pins need hold buffers
     - minor
     - SRAM clock pins on the register tree, arriving no later than their drivers; write data delay ahead of its fan-out
     - hold-buffer share after the clock tree and after routing; hold slack at FF in sign-off (not yet run)
   * - R2-1
     - encode, k = 8: host sector 3 arrives with reference tag 5003 instead of 1003 and a good guard; the remap writes the drive tag, and the sector and its parity leave with valid protection information
     - serious
     - a failed source sector leaves with the inverted CRC as its guard, and every parity sector built from it too (poisoned chunk sector)
     - ``errors``
   * - R2-2
     - k = 4, m = 1: the application tag 0x1234 of a lost fragment cannot be rebuilt, since no parity tuple carries a code of it
     - serious
     - each parity tuple carries the same Reed-Solomon code over the application tag bytes, so a rebuild recovers the tag
     - ``rebuild``
   * - R2-3
     - a core reset shorter than the ring synchronizer delay: the core half returns to idle, finds the request still high and executes it again, returning a cleared counter with an OK status
     - serious
     - the core reset level is held until the ring side returns a seen level; after reset the core side waits for the request to go low
     - ``core_reset`` (reset swept across a counter read)
   * - R2-4
     - half a profile is written, a core reset passes between two ring accesses, the rest is written and committed: the commit validates a profile whose first half was lost
     - serious
     - a written flag for each profile word, cleared by core reset; a commit without all nine flags returns ERROR
     - ``core_reset`` (partial write, reset, commit refused)
   * - R3-1
     - a read for this node waits behind a passing request while ``ring_out_ready`` is low, and a core reset of 4 ``clk`` edges comes and goes: the node samples the reset level only when the request reaches the head, executes it after the reset and answers OK (a committed profile reads as zero, a write sets its flag)
     - serious
     - the ring node remembers a core reset seen while its request is pending, until the response leaves, and answers RESET without a bridge request
     - ``core_reset`` (36 held reads and writes over short resets)
   * - R3-2
     - stripes alternating k = 4 and k = 7 at m = 4 with four slots: under the ingest of the k = 4 stripe the k = 7 stripe shares three banks, so at most 80 of its 128 slots finish there. Over any sequence the window bound is exactly 128 slots a stripe, and the losses at each change of k put the alternation at 762.5 cycles against 756.25
     - serious
     - the plan derives the bound for any sequence, 8 (``ACC_SLOTS`` - 4) (k - 4) slots to spare a stripe on the mean k; ``ACC_SLOTS`` is 5
     - ``rates`` (alternating k = 4 with 5, 6 and 7 in steady state), ``workload``

bench-1: first bench and mutant runs on the full RTL
====================================================

``signoff run signoff/ec_engine.toml --only lock,design,bench`` passed all 15 bench items, with ``bench_stripe_cycles`` 1005.3 (limit 1,100). The rate run measured, in cycles a stripe against 1,100 x k / 8: k = 7 at 892.0 against 962.5, and the mixed sequence at 788.9 against 842.2.

The latency run first printed ``parity_latency_cycles 9``. A probe of the bank read requests, bound into a scratch copy of the bench, showed why: the host handshake at edge 1833, the slot's last bank read sampled by the SRAM at edge 1838, and row 3 loaded into the ``par_`` output register at edge 1845, seven cycles later. The bench had assumed the SRAM read at the fourth edge after the handshake and counted the edge at which the beat is first seen rather than the one that loads it. The bench now subtracts the measured front depth of five edges and counts the loading edge, and reports 7, as the plan's pipeline table gives.

``signoff run ... --only mutants`` passed (176 s). The survivors it listed are open test weaknesses:

- ``regs``: the row 0 all-ones test for columns at or above k stuck at 1; a written flag's reset stuck; one written flag bit.
- ``drain``: one output data bit stuck at 1 on the push path.
- ``scheduler``: one bit of the age-ordered entry index stuck at 0; a context release condition inverted.
- ``ingest``: the next-bank hint, the host permit count, and the application tag update condition.
- ``bridge_core``: the synchronized request match inverted.

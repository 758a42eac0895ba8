{
 "top": "ec_engine",
 "files": [
  "rtl/acc_file.sv",
  "rtl/bridge_core.sv",
  "rtl/clock_gate.sv",
  "rtl/crc16_t10.sv",
  "rtl/desc_queue.sv",
  "rtl/drain.sv",
  "rtl/gf_lane.sv",
  "rtl/host_rx.sv",
  "rtl/ingest.sv",
  "rtl/regs.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_node.sv",
  "rtl/scheduler.sv",
  "rtl/sram_bank.sv",
  "rtl/src_tx.sv",
  "rtl/stripe_buffer.sv",
  "rtl/sync_2ff.sv",
  "rtl/ec_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ec_engine_tb",
  "files": [
   "tb/ec_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +verilator+quiet",
   "+test=latency +verilator+quiet",
   "+test=rates +verilator+quiet",
   "+test=rebuild +verilator+quiet",
   "+test=errors +verilator+quiet",
   "+test=backpressure +seed=1 +verilator+quiet",
   "+test=backpressure +seed=3 +verilator+quiet",
   "+test=backpressure_errors +seed=2 +verilator+quiet",
   "+test=core_reset +verilator+quiet",
   "+test=ring_reset +verilator+quiet",
   "+test=ring_access +verilator+quiet",
   "+test=profiles +verilator+quiet"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/ec_model.py",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_stripe_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
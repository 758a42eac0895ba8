include = "signoff/ec_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# The requirements take each SRAM as 3 mW for the supply drop. The figure is
# added to what the SRAM's Liberty view gives at the workload's activity, so
# the drop is judged with at least 3 mW in each bank.
[power]
macro_mw.fakeram_256x128 = 3.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The scan ports are timed in the functional mode as well, as far from their
# tester as the host ports are from the host.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.br_ack", "u_bridge_core.br_core_reset", "u_ring_node.br_req", "u_ring_node.br_reset_seen"]
reason = "levels of the four-phase register bridge and the core reset state, each on a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.br_addr", "u_ring_node.br_write", "u_ring_node.br_wdata"]
reason = "request held stable from the request level until the acknowledge; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.br_status", "u_bridge_core.br_rdata"]
reason = "answer held stable while the acknowledge level is high; the ring side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1"]
modes = ["func"]
reason = "asynchronous core reset pin into its three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_1"]
modes = ["func"]
reason = "asynchronous ring reset pin into its three-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both synchronizers, so the tester drives each reset straight into the logic in step with the test clocks"

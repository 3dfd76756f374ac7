include = "signoff/bank_pair.limits.toml"
design = "designs/bank_pair.json"

[files]
synth = "build/bank_pair/synth.v"
def = "build/bank_pair/6_final.def"
gds = "build/bank_pair/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bank_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_pair.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# PORT BUDGETS
# The partition's ports face the top's spine and landing buffers, so their
# budgets are the top's share of each one-cycle stage (Partition port budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "req_valid*"
modes = ["func"]
input_ns = [0.03, 0.6]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "req_credit*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CLOCK-DOMAIN CROSSINGS
# The ring node is the partition's only crossing between clk and ring_clk.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_ack", "u_ring_node.status_req", "u_ring_node.write_ack", "u_ring_node.write_req"]
reason = "request and acknowledge levels of the two four-phase handshakes, each into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_rst_sync.stage1"]
reason = "the ring domain's reset, seen by the clk side so that it restarts its side of both handshakes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_node.u_clk_rst_sync.stage1"]
reason = "the clk domain's reset, seen by the ring side so that it restarts its side of both handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold"]
to = ["u_ring_node.snapshot"]
reason = "status held in the clk domain while the status request is high, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_data"]
to = ["u_ring_node.clear_pulse", "u_ring_node.count_enable"]
reason = "CTRL write data held in the ring domain while the write request is high, loaded on the synchronized request"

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

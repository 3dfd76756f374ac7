include = "signoff/scratchpad.limits.toml"
design = "design.json"

[files]
synth = "build/scratchpad/synth.v"
def = "build/scratchpad/6_final.def"
gds = "build/scratchpad/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/scratchpad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scratchpad.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "bank_pair"
lef = "build/bank_pair/views/bank_pair.lef"
gds = "build/bank_pair/6_final.gds"
lib = { slow = "build/bank_pair/views/bank_pair_SS.lib", typical = "build/bank_pair/views/bank_pair_TT.lib", fast = "build/bank_pair/views/bank_pair_FF.lib" }

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# TEST PORTS
# Scan and test ports are static in func mode and keep a tenth of the period
# only so that every port is timed; in shift mode every port works against
# the 5 ns shift clock.
[[timing.port]]
name = "*scan*"
modes = ["func"]
input_ns = [0.0, 0.1111]
output_ns = [0.0, 0.1111]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1111]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "part_scan_in*", "part_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

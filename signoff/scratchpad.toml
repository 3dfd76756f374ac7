include = "signoff/scratchpad.limits.toml"
design = "design.json"
# The top's timing audit (sdc, exceptions, clocks, constrained) ran past the
# default time-out of 60 minutes on the layout of 506f922, so every tool's
# time-out is tripled.
patience = 3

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
# only so that every port is timed; the chains that begin at ring registers
# (the top's scan_in[7], each partition's part_scan_in[4p]) keep 40% of the
# ring clock's period instead. In shift mode every port works against the
# 5 ns shift clock.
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

# CLOCK-DOMAIN CROSSINGS
# The top's ring node uses the partition's two handshakes. A crossing whose
# far end lies inside a partition is named by the partition's pin
# (u_part_*.rst_n), since the netlist holds each partition as one cell.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_ack", "u_ring_node.status_req", "u_ring_node.write_ack", "u_ring_node.write_req"]
reason = "request and acknowledge levels of the top ring node's two four-phase handshakes, each into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1", "u_rst_sync.stage2", "u_sched_rst_sync.stage1", "u_sched_rst_sync.stage2"]
reason = "the clk reset pin, which clears the west and scheduler synchronizers at once and is released through their two stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1", "u_ring_rst_sync.stage2"]
reason = "the ring reset pin, which clears the ring synchronizer at once and is released through its two stages on the ring clock"

[[crossing]]
scheme = "reset"
from = ["sched_rst_n"]
to = ["u_ring_node.u_clk_rst_sync.stage1"]
reason = "the registered scheduler-side clk reset, seen by the ring side of the top's ring node so that it restarts its side of both handshakes"

[[crossing]]
scheme = "reset"
from = ["ring_core_rst_n"]
to = ["u_ring_node.u_ring_rst_sync.stage1"]
reason = "the registered ring reset, seen by the clk side of the top's ring node so that it restarts its side of both handshakes"

# PARTITION RESET PINS
# The reset scheme wants a flip-flop at the far end, and these end on a
# partition pin, so they are listed as other. The synchronizer behind each
# pin is a reset entry of the partition's own crossings check.
[[crossing]]
scheme = "other"
from = ["ring_core_rst_n"]
to = ["u_part_*.ring_rst_n"]
reason = "the registered ring reset into each partition, whose ring node takes it into clk through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part_*.rst_n"]
reason = "the registered west clk reset into each partition, whose ring node takes it into ring_clk through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold"]
to = ["u_ring_node.snapshot"]
reason = "error count and slot table held in the clk domain while the status request is high, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_data"]
to = ["u_ring_node.clear_pulse", "u_ring_node.count_enable"]
reason = "CTRL write data held in the ring domain while the write request is high, loaded on the synchronized request"

# SCAN AND TEST PORTS
[[crossing]]
scheme = "static"
from = ["part_scan_in"]
to = ["u_part_*.scan_in"]
reason = "partition scan inputs, idle in func with scan_en held at 0, where one chain of each partition starts on a ring_clk flop"

# Case analysis holds test_mode in func, so this entry matches no crossing
# there. It records why the ring registers behind the mux form no domain of
# their own.
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "select of the ring clock mux u_ring_clock_mux, held at 0 in func so that the ring registers run on ring_clk alone"

source flow/bank_pair/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
stage_load 2_scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The first chain starts at the ring node's frame register, since the top
# times that chain's scan input on ring_clk in func.
scan_stitch_chains $scan_chains $scan_input $scan_output {u_ring_node.ring_out_valid*}

# REPAIR
# scan_en and rst_n reach every flop, so their trees are built here.
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS
# The stage fails on an unconstrained or unclocked end, a loop, or a supply
# net that is not joined up.
with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "place: check_setup is not clean"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: supply net $net is not joined up"
  }
}

estimate_parasitics -placement
stage_report 3_place
stage_save 3_place
write_verilog [file join $build_dir 3_place.v]

# CONGESTION
# A global route of the placed cells, for its overflow only; the database is
# saved before it.
global_route -allow_congestion -verbose

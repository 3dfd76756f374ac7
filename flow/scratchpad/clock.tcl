source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/scratchpad/scan_top.tcl

set tech_stage_corners $clock_corners
read_db [file join $build_dir 4_groute.odb]
source flow/common/tech.tcl
foreach corner $clock_corners {
  read_liberty -corner $corner [file join $abstract_dir bank_pair_$corner.lib]
}
stage_constraints

# CLOCK WIRES
# The trunk to the partitions runs over them on M6, so the tree is planned
# with that layer's resistance and capacitance.
set_wire_rc -clock -layer $clock_trunk_layer

# TREE
# The partitions' clock pins are sinks with the insertion delay of their
# views, so the builder clocks them that much ahead of the top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# SCAN CHAIN ORDER
scan_reorder_by_clock $scan_chains $scan_input $scan_output

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [file join $build_dir 5_clock_skew.rpt]

# PARTITION ARRIVALS
# Each partition's registers see the arrival at its clock pin plus its own
# insertion delay, which should meet the top's registers.
source flow/scratchpad/ideal_clock.tcl
set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "bank_pair" ? [$inst getName] : [continue]}
}]] {
  set pin [get_pins $inst/clk]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "clock: %s clk at %.1f ps, its registers at %.1f ps" $inst $arrival \
    [expr {$arrival + $partition_insertion}]]
}

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement

# REPAIR ON GLOBAL ROUTES
# On routed clock nets the bulk of the tree comes later than on estimates,
# more so at FF, while the short branches to the east strip and the
# partitions do not. Hold is repaired again on the global routes.
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file join $build_dir 5_clock_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
stage_report 5_clock
stage_save 5_clock
write_verilog [file join $build_dir 5_clock.v]

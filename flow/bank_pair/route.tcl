source flow/bank_pair/setup.tcl
source flow/common/stage.tcl
set ::clock_tree_built 1
stage_load 4_clock $clock_corners
set_propagated_clock [all_clocks]
set_thread_count 4

# LAYER ADJUSTMENTS
# The partition is short of horizontal tracks between the west pins and the
# SRAM column, and a cut of 0.25 on every layer left 1,330 edges over. Only
# M2 gives up capacity, because its tracks over the rows also carry the
# access to every M1 pin.
set_global_routing_layer_adjustment M2 0.15

# GLOBAL ROUTE
# No overflow is accepted, so the stage stops here on a route that does not fit.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [file join $build_dir 5_route_congestion.rpt]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $build_dir 5_route_congestion.rpt]

estimate_parasitics -global_routing
stage_report 5_1_groute
stage_save 5_1_groute

# Detailed routing starts only when setup is within 1% of the period and
# hold is met, which repair after extraction can close.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route: global route setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -11.0 || $hold_slack < 0.0} {
  error "route: timing on global routes is too far off for detailed routing"
}

# DETAILED ROUTE
detailed_route -output_drc [file join $build_dir 5_route_drc.rpt] -droute_end_iter 64 -verbose 1

# ANTENNAS
set antenna_nets [check_antennas -report_file [file join $build_dir 5_route_antenna.rpt]]
puts "route: $antenna_nets nets over the antenna ratio"

# Saved ahead of extraction, which drops the router's patches.
stage_save 5_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef [file join $build_dir 5_route.spef]
read_spef [file join $build_dir 5_route.spef]
stage_report 5_route
puts [format "route: routed setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

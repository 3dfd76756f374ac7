source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
set ::clock_tree_built 1
set tech_stage_corners $clock_corners
read_db [file join $build_dir 5_clock.odb]
source flow/common/tech.tcl
foreach corner $clock_corners {
  read_liberty -corner $corner [file join $abstract_dir bank_pair_$corner.lib]
}
stage_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $build_dir 6_route_congestion.rpt]
estimate_parasitics -global_routing
puts [format "route: global route setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# DETAILED ROUTE
# The top's setup still fails on RTL paths, so routing does not wait for it:
# this stage shows whether the floorplan routes clean. The route is cut off
# after 45 minutes with what it has.
detailed_route -output_drc [file join $build_dir 6_route_drc.rpt] -droute_end_iter 64 \
  -verbose 1 {*}[layout_hook route_options]

# REPAIR ON EXTRACTED WIRES
# Hold, slew and load are repaired on the routed wires, and the changed nets
# routed again, round by round.
layout_hook routed_repair

# ANTENNAS
set antenna_nets [check_antennas -report_file [file join $build_dir 6_route_antenna.rpt]]
puts "route: $antenna_nets nets over the antenna ratio"

# Saved ahead of extraction, which drops the router's patches.
stage_save 6_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef [file join $build_dir 6_route.spef]
read_spef [file join $build_dir 6_route.spef]
stage_report 6_route
puts [format "route: routed setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

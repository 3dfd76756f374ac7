source flow/bank_pair/setup.tcl
source flow/common/stage.tcl
set ::clock_tree_built 1
set tech_stage_corners $clock_corners
read_db [file join $build_dir 4_clock.odb]
source flow/common/tech.tcl
set_thread_count 4

# MODES
# Shift mode is timed beside func mode, because in shift the top drives
# ring_clk from clk. Chain links between the two trees are then one clock
# and need hold repair, which func mode leaves out as a crossing.
set_mode func
stage_constraints
set_propagated_clock [all_clocks]

set SIGNOFF_MODE shift
read_sdc -mode shift $sdc_file
unset SIGNOFF_MODE
foreach corner $clock_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $tech_libs $corner]
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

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
# Sign-off read hold 5.7 ps worse than this stage at the input ports, so
# hold repair on the global routes aims at 12 ps.
repair_timing -hold -hold_margin 12

# PORT BUFFERS
# Repair can hang loads on an input port's net beside the port's buffer. Such
# a port gets a new buffer in front of all its loads, so that the top meets
# one cell at every input.
set port_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]]
  puts "route: buffer added at [$bterm getName]"
}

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

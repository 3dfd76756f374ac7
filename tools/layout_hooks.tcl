# Options and commands of the layout tool beyond OpenROAD's. The flow calls
# them through layout_hook, and runs without them where this file is not read.

# CLOCK TREE
# The builder holds skew and slew to the flow's limits only when told.
proc hook_tree_options {} {
  set options [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
  if {[info exists ::clock_clone_gates] && $::clock_clone_gates} {
    lappend options -clone_clock_gates
  }
  return $options
}

# NET LAYERS
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# REPAIR
# The top is limited by wires, so setup repair goes on past the ends that
# cannot be met, and buys time with area.
proc hook_repair_settings {} {
  set_opt_config -close_reachable 1
  set_opt_config -area_per_period $::repair_area_per_period
}

# DETAILED ROUTE
proc hook_route_options {} {
  list -droute_time_limit $::route_time_limit
}

# REPAIR ON A ROUTED LAYOUT
# Repairs on extracted parasitics, routes the changes and extracts again,
# and takes back a round that does not gain.
proc hook_routed_repair {} {
  repair_routed_timing -extract_args [list -ext_model_file $::tech_rcx_rules] \
    -hold_margin $::hold_margin -route_args [list -droute_time_limit $::route_time_limit]
  puts [format "route: after repair on extracted wires setup %.1f ps, hold %.1f ps" \
    [worst_slack -max] [worst_slack -min]]
}

# SETUP REPAIR IN THE ECO
# Repairs setup on extracted parasitics for any gain, routes the changes and
# extracts again, and takes back a round that does not gain; slew and load
# are not repaired here.
proc hook_eco_setup_repair {} {
  repair_routed_timing -extract_args [list -ext_model_file $::tech_rcx_rules] \
    -hold_margin $::hold_margin -all_gains -skip_design \
    -route_args [list -droute_time_limit $::route_time_limit]
}

# CLOCK TREE ON GLOBAL ROUTES
# Evens out the tree where the global routes disagree with the estimates it
# was built on.
proc hook_even_tree {} {
  repair_clock_tree -max_skew $::clock_max_skew -judge_by skew -rounds 4
}

# EXTRACTION OF A FAULTY ROUTE
# Trial folders only: keeps the parasitics of a route with shorts.
proc hook_faulty_extraction_options {} {
  list -allow_connection_faults
}

# Sourced files run at global level, where setup.tcl and tech_files.tcl
# keep their settings.

# TOOL HOOKS
# Options and commands that only the layout tool has come from the file that
# LAYOUT_HOOKS names. Without it a hook does nothing and returns no options.
if {[info exists ::env(LAYOUT_HOOKS)] && [info commands hook_tree_options] eq ""} {
  source $::env(LAYOUT_HOOKS)
}
proc layout_hook {name args} {
  if {[info commands ::hook_$name] eq ""} {
    return {}
  }
  uplevel #0 [list ::hook_$name {*}$args]
}
proc stage_constraints {} {
  uplevel #0 {source flow/common/tech_design.tcl}
  read_sdc $::sdc_file
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc stage_load {previous {corners SS}} {
  set ::tech_stage_corners $corners
  read_db [file join $::build_dir $previous.odb]
  uplevel #0 {source flow/common/tech.tcl}
  stage_constraints
}

proc stage_save {name} {
  write_db [file join $::build_dir $name.odb]
  write_def [file join $::build_dir $name.def]
}

proc stage_report {name} {
  set report [file join $::build_dir $name.rpt]
  report_design_area > $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
}

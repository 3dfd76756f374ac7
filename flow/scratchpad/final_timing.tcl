source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
set ::clock_tree_built 1

# One corner a session, set by FINAL_CORNER, so that the partitions' views
# and the clock latencies of one corner are never timed against another's.
set final_corner $::env(FINAL_CORNER)
set tech_stage_corners [list $final_corner]
read_db [file join $build_dir 6_final.odb]
source flow/common/tech.tcl
read_liberty [file join $abstract_dir bank_pair_$final_corner.lib]
stage_constraints
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
read_spef [file join $build_dir 6_final.spef]
stage_report 6_final_$final_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $build_dir 6_final_electrical_$final_corner.rpt]
puts [format "final: %s setup %.1f ps, hold %.1f ps" $final_corner [worst_slack -max] [worst_slack -min]]

source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
set ::clock_tree_built 1

# One mode and one corner a session, as sign-off times them. scan_en is
# held by the mode's case analysis here, not left free as in the layout
# stages.
set timing_stage $::env(TIMING_STAGE)
set timing_mode $::env(TIMING_MODE)
set timing_corner $::env(TIMING_CORNER)
set ::SIGNOFF_MODE $timing_mode
unset -nocomplain ::SCAN_EN_FREE

set tech_stage_corners [list $timing_corner]
read_db [file join $build_dir $timing_stage.odb]
source flow/common/tech.tcl
read_liberty [file join $abstract_dir bank_pair_$timing_corner.lib]
stage_constraints
set_propagated_clock [all_clocks]
read_spef [file join $build_dir $timing_stage.spef]

# REPORTS
set report [file join $build_dir ${timing_stage}_${timing_mode}_$timing_corner.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
set hold_fails [sta::endpoint_violation_count min]
set setup_fails [sta::endpoint_violation_count max]
puts [format "timing: %s %s %s setup %.1f ps (%d ends), hold %.1f ps (%d ends)" $timing_stage $timing_mode $timing_corner \
  [worst_slack -max] $setup_fails [worst_slack -min] $hold_fails]

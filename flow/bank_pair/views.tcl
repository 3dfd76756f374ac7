source flow/bank_pair/setup.tcl
set view_corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

# LOAD
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
read_db [file join $build_dir 6_final.odb]
set tech_stage_corners [list $view_corner]
source flow/common/tech.tcl

# CONSTRAINTS
# The timing model counts an input's driving cell into every arc from that
# input, about 25 ps, so the views are written from a copy of the SDC without
# set_driving_cell. scan_en stays free, so the scan inputs keep their checks.
set view_sdc [file join $view_dir bank_pair_$view_corner.sdc]
set source [open $sdc_file r]
set copy [open $view_sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
source flow/common/tech_design.tcl
set_propagated_clock [all_clocks]
read_spef [file join $build_dir 6_final.spef]

# TIMING VIEW
write_timing_model -library_name bank_pair_$view_corner -cell_name bank_pair \
  [file join $view_dir bank_pair_$view_corner.lib]
puts [format "views: %s setup %.1f ps, hold %.1f ps" $view_corner [worst_slack -max] [worst_slack -min]]

# ABSTRACT
# Written from the slow session. M1 to M5 are closed over the outline, so the
# top crosses a partition on M6 and M7 alone.
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir bank_pair.lef]
}

source flow/scratchpad/setup.tcl
set view_corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

# LOAD
# One corner a session, with the partitions' views of the same corner.
read_db [file join $build_dir 6_final.odb]
set tech_stage_corners [list $view_corner]
source flow/common/tech.tcl
read_liberty [file join $abstract_dir bank_pair_$view_corner.lib]

# CONSTRAINTS
# The hand-off views time func mode with scan off, as sign-off does, from a
# copy of the SDC without set_driving_cell, which the timing model would
# count into every arc from an input.
unset SCAN_EN_FREE
set view_sdc [file join $view_dir scratchpad_$view_corner.sdc]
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
write_timing_model -library_name scratchpad_$view_corner -cell_name scratchpad \
  [file join $view_dir scratchpad_$view_corner.lib]
puts [format "views: %s setup %.1f ps, hold %.1f ps" $view_corner [worst_slack -max] [worst_slack -min]]

# ABSTRACT
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir scratchpad.lef]
}

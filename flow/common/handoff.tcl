source flow/$::env(VIEW_LEVEL)/setup.tcl
source flow/common/tech_files.tcl
set view_mode $::env(VIEW_MODE)
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

# LOAD
read_db [file join $build_dir 6_final.odb]
source flow/common/tech.tcl
if {$design eq "scratchpad"} {
  read_liberty [file join $abstract_dir bank_pair_SS.lib]
}

# NETLISTS
# The logic netlist leaves out fill, decap and tap cells, which have no
# signal pins. The supply netlist keeps every cell, decaps included, for LVS.
if {$view_mode eq "func"} {
  set physical_cells [concat $tech_fill_cells [list $tech_tap_cell]]
  write_verilog -remove_cells $physical_cells [file join $view_dir $design.v]
  write_verilog -include_pwr_gnd [file join $view_dir $design.pg.v]
  puts "views: $design netlists written"
}

# CONSTRAINTS
# The mode as sign-off times it: scan_en held by case analysis and clocks
# propagated. The parasitics are read first, so that each port budget takes
# its reference register on extracted wires, and again after the SDC,
# because a load set after them is timed wrongly until they are read again.
unset -nocomplain SCAN_EN_FREE
set SIGNOFF_MODE $view_mode
set ::clock_tree_built 1
set spef [file join $build_dir 6_final.spef]
read_spef $spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# Written out, the constraints no longer source the port budget procedures, and
# each budget names the register that it counts from.
write_sdc [file join $view_dir ${design}_$view_mode.sdc]
puts [format "views: %s %s setup %.1f ps, hold %.1f ps at SS" $design $view_mode \
  [worst_slack -max] [worst_slack -min]]

source flow/bank_pair/setup.tcl
source flow/common/stage.tcl
set ::clock_tree_built 1
stage_load 5_route $clock_corners
set_propagated_clock [all_clocks]

# FILLERS
# Every gap in the rows is filled, so that wells and implants run unbroken.
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE AND NETLIST
stage_save 6_final
write_verilog [file join $build_dir 6_final.v]

# GDS
# The kit's cells of each Vt are merged by KLayout with the platform's layer
# map. The SRAM has no layout in the kit and stays an empty cell.
set kit_gds [lmap vt $tech_vts {
  file join $kit_dir gds asap7sc7p5t_28_[dict get $tech_vt_tags $vt]_220121a.gds
}]
puts [exec klayout -zz -r flow/bank_pair/stream.py \
  -rd tech=[file join $kit_dir KLayout asap7.lyt] \
  -rd def_file=[file join $build_dir 6_final.def] -rd top=$design \
  -rd lefs=[join [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs]] \
  -rd cells=[join $kit_gds] -rd empty=^${sram_master}$ \
  -rd out=[file join $build_dir 6_final.gds] 2>@1]

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef [file join $build_dir 6_final.spef]
read_spef [file join $build_dir 6_final.spef]
stage_report 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir 6_final_electrical.rpt]
puts [format "final: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

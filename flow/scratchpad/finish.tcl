source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
source flow/common/tech_files.tcl

# Nothing here is timed, so the session reads no Liberty. Each corner is
# timed in a session of its own by final_timing.tcl.
read_db [file join $build_dir 6_eco.odb]

# FILLERS
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE AND NETLIST
stage_save 6_final
write_verilog [file join $build_dir 6_final.v]

# GDS
# The top's own cells are merged as in the partition, with each partition
# left an empty cell. The partitions' signed-off GDS then fills that cell,
# and the SRAM inside stays empty because the kit has no layout for it.
set kit_gds [lmap vt $tech_vts {
  file join $kit_dir gds asap7sc7p5t_28_[dict get $tech_vt_tags $vt]_220121a.gds
}]
set top_gds [file join $build_dir 6_final_top.gds]
puts [exec klayout -zz -r flow/bank_pair/stream.py \
  -rd tech=[file join $kit_dir KLayout asap7.lyt] \
  -rd def_file=[file join $build_dir 6_final.def] -rd top=$design \
  -rd lefs=[join [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs [list [file join $abstract_dir bank_pair.lef]]]] \
  -rd cells=[join $kit_gds] -rd empty=^bank_pair$ -rd out=$top_gds 2>@1]

set partition_gds [file normalize build/bank_pair/6_final.gds]
puts [exec klayout -zz -r flow/scratchpad/stream.py -rd top_gds=$top_gds -rd top=$design \
  -rd blocks=$partition_gds -rd empty=^fakeram_256x64$ \
  -rd out=[file join $build_dir 6_final.gds] 2>@1]

# PARASITICS
# A trial folder can keep the extraction of a layout that still has router
# faults (FINISH_ALLOW_FAULTS), to try the stages after it. The main folder
# never does, so a faulty route stops here.
set extract_options {}
if {[info exists ::env(TOP_TRIAL_DIR)] && [info exists ::env(FINISH_ALLOW_FAULTS)]} {
  set extract_options [layout_hook faulty_extraction_options]
}
extract_parasitics -ext_model_file $tech_rcx_rules {*}$extract_options
write_spef [file join $build_dir 6_final.spef]
puts "final: parasitics written"

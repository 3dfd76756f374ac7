# Both levels linked flat at one corner, with each level's extracted
# parasitics: the top's own, and the partition's on every instance of it.
# Set by the caller: FLAT_CORNER (SS or FF), FLAT_TOP_NETLIST,
# FLAT_PARTITION_NETLIST, FLAT_TOP_SPEF, FLAT_PARTITION_SPEF and FLAT_SDC.

source flow/common/tech_files.tcl

set flat_corner $::env(FLAT_CORNER)
set flat_files [dict create]
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL $name: missing file [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
    exit 1
  }
  dict set flat_files $name $::env($name)
}

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [dict get $tech_libs $flat_corner] {
  read_liberty $lib
}

# NETLISTS
read_verilog [dict get $flat_files FLAT_PARTITION_NETLIST]
read_verilog [dict get $flat_files FLAT_TOP_NETLIST]
link_design -hier scratchpad

# PARASITICS
read_spef [dict get $flat_files FLAT_TOP_SPEF]
# The linker gives each instance a module of its own (bank_pair_u_part_1).
set partitions {}
foreach instance [[ord::get_db_block] getModInsts] {
  if {[regexp {^bank_pair(_|$)} [[$instance getMaster] getName]]} {
    lappend partitions [$instance getName]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 8} {
  puts "FAIL found [llength $partitions] instances of bank_pair, not 8"
  exit 1
}
foreach partition $partitions {
  read_spef -path $partition [dict get $flat_files FLAT_PARTITION_SPEF]
}

# CONSTRAINTS
# The top's own SDC in func mode, after the clock tree.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [dict get $flat_files FLAT_SDC]
set_propagated_clock [all_clocks]

# gatesyn tools/synth.tcl TOP NETLIST STAGES SDC SOURCES..
lassign $argv top netlist stages sdc
set sources [lrange $argv 4 end]

set_thread_count 4

source flow/common/tech_files.tcl

# LIBRARIES
# Liberty at SS, RVT and LVT, with the SRAM last (the first file sets the
# units). The LEFs give the wire estimate the kit's layers and cell sizes.
foreach lib [dict get $tech_libs SS] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
set_dont_use $tech_synth_dont_use

# SOURCES
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their source names and polarity, and constant or equal ones
# stay, so that the RTL check of sign-off can pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
# SCAN_EN_FREE keeps the test enable of the clock gates out of case analysis.
set SCAN_EN_FREE 1
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# The wrapper's gates stay, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $stages
report_results
report_cell_usage > [file rootname $netlist].cells.txt
report_checks > [file rootname $netlist].paths.txt
write_netlist $netlist

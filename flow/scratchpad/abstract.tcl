# Writes the partition's abstract and one timing view from its placed
# database, for the corner in ABSTRACT_CORNER. Each corner takes a session of
# its own, because with several loaded every view gets the slow corner's
# clock-to-output.

set view_corner $::env(ABSTRACT_CORNER)
set partition_db [file normalize build/bank_pair/3_place.odb]
set partition_sdc constraints/bank_pair.sdc
set abstract_dir [file normalize build/scratchpad/abstract]
file mkdir $abstract_dir

# LOAD
read_db $partition_db
set tech_stage_corners [list $view_corner]
source flow/common/tech.tcl

# CONSTRAINTS
# The model counts an input's driving cell into every arc from that input, so
# the views are written from a copy of the partition's SDC without it. scan_en
# stays free, so that the scan inputs keep their checks.
set SCAN_EN_FREE 1
set source [open $partition_sdc r]
set view_sdc [file join $abstract_dir bank_pair_$view_corner.sdc]
set copy [open $view_sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc
source flow/common/tech_design.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name bank_pair_$view_corner -cell_name bank_pair [file join $abstract_dir bank_pair_$view_corner.lib]

# ABSTRACT AND BLACK BOX
# Written once, from the slow session. M1 to M5 are closed over the whole
# outline, so the top routes only M6 and M7 across a partition.
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir bank_pair.lef]

  # The black box lets synthesis of the top keep each partition as one cell.
  set block [ord::get_db_block]
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit + 1) : $bit + 1}]
      dict set buses $bus [list $direction $width]
    } else {
      dict set buses $name [list $direction 0]
    }
  }
  set box [open [file join $abstract_dir bank_pair_box.v] w]
  puts $box "(* blackbox *)"
  puts $box "module bank_pair ([join [dict keys $buses] {, }]);"
  dict for {name port} $buses {
    lassign $port direction width
    if {$width > 0} {
      puts $box "  $direction \[[expr {$width - 1}]:0\] $name;"
    } else {
      puts $box "  $direction $name;"
    }
  }
  puts $box "endmodule"
  close $box
}

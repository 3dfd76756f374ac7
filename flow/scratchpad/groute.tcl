source flow/scratchpad/setup.tcl
source flow/common/stage.tcl

read_db [file join $build_dir 3_place.odb]
source flow/common/tech.tcl
read_liberty [file join $abstract_dir bank_pair_SS.lib]
stage_constraints
source flow/scratchpad/ideal_clock.tcl

# GLOBAL ROUTE
set guides [file join $build_dir 4_groute.guide]
global_route -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
# Placement estimates took the spine and response repeater chains at a third
# of the wire that their routes have, so their buffers are sized again here.
# Only timing is repaired: repair_design on global routes took 24,342 nets
# for long wires and put in 45,400 buffers.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental -allow_congestion -guide_file $guides \
  -congestion_report_file [file join $build_dir 4_groute_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
stage_report 4_groute
stage_save 4_groute

# WEST STRIP CUT
# Nets whose guides cross the strip's mid-height on a vertical layer, west of
# the first column of partitions, against the tracks of those layers there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank_pair"} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set vertical_layers {M3 M5 M7}

set crossing [dict create]
set file [open $guides r]
while {[gets $file line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1 layer
    if {$layer in $vertical_layers && $x0 < $west_edge && $y0 < $middle && $y1 > $middle} {
      dict set crossing $net 1
    }
  }
}
close $file

set tracks 0
foreach layer $vertical_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  foreach x [$grid getGridX] {
    if {$x >= [$core xMin] && $x < $west_edge} {
      incr tracks
    }
  }
}
puts [format "groute: %d nets cross the west strip at mid-height, on %d tracks of %s (%.0f%%)" \
  [dict size $crossing] $tracks [join $vertical_layers /] [expr {100.0 * [dict size $crossing] / $tracks}]]

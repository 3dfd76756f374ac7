# CELL REGIONS
# The reset synchronizer is held beside rst_n, because its output reaches
# every ready output within the same cycle. A region for the port stages,
# landing buffers and merges in the west strip was tried and left out: it
# held their flops alone, so their logic was torn from them in legalization.
# Regions are made after the scan swap, which rebuilds every flop.
proc hold_in_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "place: region $name holds $members cells"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set reset_pin [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set reset_y [expr {([$reset_pin yMin] + [$reset_pin yMax]) / 2.0 / $dbu}]
set reset_x [expr {[$core xMin] / double($dbu)}]
hold_in_region reset_sync [list $reset_x [expr {$reset_y - 5.0}] [expr {$reset_x + 10.0}] [expr {$reset_y + 5.0}]] \
  {u_rst_sync.*}

# CELL REGIONS
# The data ports' reset synchronizer is held beside rst_n, and the scheduler
# port's beside that port on the east edge, because each one's output reaches
# its ready and valid outputs within the same cycle. Regions are made after
# the scan swap, which rebuilds every flop.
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

set scheduler_pin [[lindex [[$block findBTerm sched_alloc_valid] getBPins] 0] getBBox]
set scheduler_y [expr {([$scheduler_pin yMin] + [$scheduler_pin yMax]) / 2.0 / $dbu}]
set scheduler_x [expr {[$core xMax] / double($dbu)}]
hold_in_region scheduler_reset_sync \
  [list [expr {$scheduler_x - 8.0}] [expr {$scheduler_y - 5.0}] $scheduler_x [expr {$scheduler_y + 5.0}]] \
  {u_sched_rst_sync.*}

# WEST STRIP
# Its east edge, for the placement step, which moves flops that must stay in
# the strip back into it.
set partition_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank_pair"} {
    lappend partition_x [[$inst getBBox] xMin]
    set partition_width [[$inst getBBox] getDX]
  }
}
set partition_x [lsort -integer -unique $partition_x]
set column_channel [expr {[lindex $partition_x 1] - [lindex $partition_x 0] - $partition_width}]
set strip_east [expr {[lindex $partition_x 0] - $column_channel}]

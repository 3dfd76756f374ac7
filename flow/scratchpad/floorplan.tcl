source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
source flow/common/tech.tcl

# NETLIST
# The partitions are hard blocks, read as the abstract and slow timing view
# that abstract.tcl writes from the partition's own layout.
read_lef [file join $abstract_dir bank_pair.lef]
read_liberty [file join $abstract_dir bank_pair_SS.lib]
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# PARTITION OUTLINE
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster bank_pair]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# PLACEMENT GRID
# Partition corners lie on 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in
# y (8 rows, 45 M4 tracks), so that the partitions' pins and straps stay on
# the top's tracks.
set grid_x 0.432
set grid_y 2.16
proc grid_floor {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
proc grid_ceil {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# CHANNELS
set column_pitch [grid_floor [expr {$partition_width + $channel_limit}] $grid_x]
set row_pitch [grid_floor [expr {$partition_height + $channel_limit}] $grid_y]
set column_channel [expr {$column_pitch - $partition_width}]
set row_channel [expr {$row_pitch - $partition_height}]

# DIE
# 2:1 with the long edge west. The four columns and the two strips set the
# least width, the two rows the least height, and the larger of the two sets
# the die. Spare width goes to the west strip beyond the east strip's share,
# and spare height to the cell rows north and south of the partitions.
set least_width [expr {2 * $core_margin + $west_strip_min + $east_strip_min + 4 * $column_pitch + $grid_x}]
set least_height [expr {2 * $core_margin + 2 * $edge_margin_min + $row_pitch + $partition_height}]
set die_height [grid_ceil [expr {max($least_height, 2 * $least_width)}] $grid_y]
set die_width [expr {$die_height / 2.0}]
set strips_width [expr {$die_width - 2 * $core_margin - 4 * $column_pitch}]
set east_strip [expr {min($east_strip_max, $strips_width - $west_strip_min)}]
set west_strip [expr {$strips_width - $east_strip}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $tech_site
source $tech_tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
# Four columns of two rows, all in R0 with their pins facing west, and each
# column's spine channel on its west side. The ring runs in a snake from the
# east strip along the north row to the west and back along the south row.
set partition_slots {
  u_part_0 3 north
  u_part_1 2 north
  u_part_2 1 north
  u_part_3 0 north
  u_part_4 0 south
  u_part_5 1 south
  u_part_6 2 south
  u_part_7 3 south
}
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank_pair"} {
    lappend partitions [$inst getName]
  }
}
set slotted {}
foreach {name column row} $partition_slots {
  lappend slotted $name
}
if {[lsort $partitions] ne [lsort $slotted]} {
  error "floorplan: partitions [lsort $partitions] differ from the slots [lsort $slotted]"
}

set first_column_x [grid_ceil [expr {$core_margin + $west_strip + $column_channel}] $grid_x]
set south_row_y [grid_floor [expr {($die_height - $row_pitch - $partition_height) / 2.0}] $grid_y]
foreach {name column row} $partition_slots {
  set x [expr {$first_column_x + $column * $column_pitch}]
  set y [expr {$row eq "south" ? $south_row_y : $south_row_y + $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

set east_edge [expr {$first_column_x + 3 * $column_pitch + $partition_width}]

# ROW CHANNEL
# The channel between the rows keeps its cell rows only within the west strip.
# Left open, it drew in the response merge and the spine repeaters, whose M2
# to M5 wires overflowed it and M6 over the first column.
set row_channel_y0 [expr {round(($south_row_y + $partition_height) * $dbu)}]
set row_channel_y1 [expr {round(($south_row_y + $row_pitch) * $dbu)}]
set row_channel_x [expr {round(($first_column_x - $column_channel) * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_channel_y0 || [$box yMax] > $row_channel_y1} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set sites [expr {($row_channel_x - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  incr cut_rows
}

puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um" \
  $die_width $die_height $partition_width $partition_height]
puts [format "floorplan: west strip %.3f um, column channel %.3f um, row channel %.3f um, east strip %.3f um" \
  [expr {$first_column_x - $column_channel - $core_margin}] $column_channel $row_channel \
  [expr {$die_width - $core_margin - $east_edge}]]
puts "floorplan: $cut_rows rows of the row channel end at the west strip"
puts [format "floorplan: cell rows %.3f um south and %.3f um north of the partitions" \
  [expr {$south_row_y - $core_margin}] \
  [expr {$die_height - $core_margin - $south_row_y - $row_pitch - $partition_height}]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tech_tap_cell

# SUPPLY GRID
source flow/scratchpad/pdn.tcl

# PINS
source flow/scratchpad/pins.tcl

stage_report 1_floorplan
stage_save 1_floorplan

# Places every top-level pin from constraints/scratchpad.pins. Groups are laid
# north to south in the table's order, each centred in an equal band of its
# edge, and the pins of a group alternate between the table's layers.

set pin_table [file normalize [file join [file dirname [info script]] .. .. constraints scratchpad.pins]]
set pin_pitch 0.288          ;# 12 M4 tracks or 9 M6 tracks between pins of one layer
set pin_edge_margin 4.0      ;# keeps pins off the die corners
set pin_clock_gap 4.0        ;# between core 3 and core 4 on the west edge, for clk and rst_n

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# READ THE TABLE
# A range is placed in the order written, first bit northmost.
set pin_groups [dict create west {} east {}]
set pin_layers [dict create]
set group_pins [dict create]
set table [open $pin_table r]
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set group [lindex $line 0]
  set edge [lindex $line 1]
  set layers [lrange $line 2 end-1]
  set port [lindex $line end]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    set step [expr {$first > $last ? -1 : 1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$bus\[$bit\]"
    }
  } else {
    set names [list $port]
  }
  if {$group ni [dict get $pin_groups $edge]} {
    dict lappend pin_groups $edge $group
    dict set pin_layers $group $layers
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of $pin_table is no port of [$block getName]"
    }
    dict lappend group_pins $group $name
  }
}
close $table

# Every signal port must be in the table.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set listed 0
  dict for {group names} $group_pins {
    if {$name in $names} {
      set listed 1
      break
    }
  }
  if {!$listed} {
    error "pins: port $name is missing from $pin_table"
  }
}

# TRACKS
# Each pin is snapped to the nearest track of its own layer.
proc pin_track {layer y} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set origin [lindex [$grid getGridPatternY 0] 0]
  set pitch [lindex [$grid getGridPatternY 0] 2]
  set index [expr {round(($y * $dbu - $origin) / double($pitch))}]
  return [expr {($origin + $index * $pitch) / double($dbu)}]
}

# PLACE BY BANDS
# Every pin is nudged from the edge line to lie wholly inside the die, which
# the placer reports once a pin.
suppress_message PPL 70

# The west edge holds the nine data ports in equal bands, with the clock group
# in its own gap. The east edge splits its height equally among its groups.
foreach edge {west east} {
  set groups [dict get $pin_groups $edge]
  set banded {}
  foreach group $groups {
    if {$group ne "clock"} {
      lappend banded $group
    }
  }
  set gap [expr {"clock" in $groups ? $pin_clock_gap : 0.0}]
  set band [expr {($die_y1 - $die_y0 - 2 * $pin_edge_margin - $gap) / [llength $banded]}]
  set x [expr {$edge eq "west" ? $die_x0 : $die_x1}]

  set top [expr {$die_y1 - $pin_edge_margin}]
  foreach group $groups {
    set names [dict get $group_pins $group]
    set layers [dict get $pin_layers $group]
    set height [expr {$group eq "clock" ? $gap : $band}]
    set span [expr {([llength $names] - 1) * $pin_pitch}]
    if {$span > $height} {
      error "pins: group $group needs $span um on the $edge edge, its band is $height um"
    }
    set y [expr {$top - ($height - $span) / 2.0}]
    set index 0
    foreach name $names {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      place_pin -pin_name $name -layer $layer -location [list $x [pin_track $layer $y]] -force_to_die_boundary
      set y [expr {$y - $pin_pitch}]
      incr index
    }
    set top [expr {$top - $height}]
  }
}

# West-edge pins on M4, in groups from north to south: bank 0 responses, spine
# ports 0 to 4, clocks and resets, spine ports 5 to 8, bank 1 responses, then
# the ring and scan. Within a group pins sit three tracks apart, and the spare
# tracks are shared out as gaps between the groups.

proc bits {port low high} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc spine_port {p} {
  concat \
    [bits req_valid $p $p] \
    [bits req_op [expr {4 * $p}] [expr {4 * $p + 3}]] \
    [bits req_row [expr {9 * $p}] [expr {9 * $p + 8}]] \
    [bits req_bank $p $p] \
    [bits req_be [expr {8 * $p}] [expr {8 * $p + 7}]] \
    [bits req_tag [expr {6 * $p}] [expr {6 * $p + 5}]] \
    [bits req_data [expr {128 * $p}] [expr {128 * $p + 127}]]
}

proc bank_responses {b} {
  concat \
    [bits rsp_valid $b $b] \
    [bits rsp_port [expr {4 * $b}] [expr {4 * $b + 3}]] \
    [bits rsp_tag [expr {6 * $b}] [expr {6 * $b + 5}]] \
    [bits rsp_data [expr {64 * $b}] [expr {64 * $b + 63}]] \
    [bits rsp_credit [expr {3 * $b}] [expr {3 * $b + 2}]] \
    [bits req_credit [expr {9 * $b}] [expr {9 * $b + 8}]]
}

set ring_fields {valid write taken}
set ring_buses {hop 3 addr 3 data 31}
set ring_pins {}
foreach side {in out} {
  foreach field $ring_fields {
    lappend ring_pins ring_${side}_$field
  }
  foreach {field high} $ring_buses {
    lappend ring_pins {*}[bits ring_${side}_$field 0 $high]
  }
}

# GROUPS, NORTH TO SOUTH
set pin_groups [list \
  [bank_responses 0] \
  [spine_port 0] [spine_port 1] [spine_port 2] [spine_port 3] [spine_port 4] \
  {clk rst_n ring_clk ring_rst_n} \
  [spine_port 5] [spine_port 6] [spine_port 7] [spine_port 8] \
  [bank_responses 1] \
  $ring_pins \
  [concat scan_en [bits scan_in 0 3] [bits scan_out 0 3]]]

# Every port of the block must be in exactly one group.
set grouped [lsort [concat {*}$pin_groups]]
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
if {$grouped ne $ports} {
  error "pins: groups and ports differ"
}

# TRACKS
set pin_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set die [[ord::get_db_block] getDieArea]
set track_pitch [expr {double([lindex [$pin_grid getGridPatternY 0] 2]) / $dbu}]
set track_first [expr {double([lindex [$pin_grid getGridPatternY 0] 0]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

set pin_pitch 3
set lowest [expr {int(ceil(($die_bottom + 1.0 - $track_first) / $track_pitch))}]
set highest [expr {int(floor(($die_top - 1.0 - $track_first) / $track_pitch))}]
set group_count [llength $pin_groups]
set steps [expr {$pin_pitch * ([llength $grouped] - $group_count)}]
set gap [expr {($highest - $lowest - $steps) / ($group_count - 1)}]
if {$gap < $pin_pitch} {
  error "pins: [llength $grouped] pins do not fit the $pin_layer tracks of the west edge"
}

set track $highest
foreach group $pin_groups {
  foreach pin $group {
    set y [expr {$track_first + $track * $track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list 0 $y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr track -$pin_pitch
  }
  incr track [expr {$pin_pitch - $gap}]
}

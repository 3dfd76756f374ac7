# West-edge pins on M4, in groups from north to south: bank 0 responses, spine
# ports 0 to 4, clocks and resets, spine ports 5 to 8, bank 1 responses, then
# the ring and scan. Within a group pins sit three tracks apart, and the spare
# tracks are shared out as gaps between the groups.

# PORTS BY NAME
# Widths come from the netlist, so that a bus that grows or shrinks keeps its
# place. A spine field is cut into one slice for each request port, and a
# response field into one for each bank.
set port_bits [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend port_bits $bus $bit
  } else {
    dict set port_bits [$bterm getName] {}
  }
}

proc ports_like {pattern} {
  lsort -dictionary [lsearch -all -inline -glob [dict keys $::port_bits] $pattern]
}

proc width {port} {
  llength [dict get $::port_bits $port]
}

proc bits {port low high} {
  if {[width $port] == 0} {
    return [list $port]
  }
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc slice {fields index count} {
  set names {}
  foreach field $fields {
    set size [expr {[width $field] / $count}]
    lappend names {*}[bits $field [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  }
  return $names
}

proc whole {fields} {
  set names {}
  foreach field $fields {
    lappend names {*}[bits $field 0 [expr {[width $field] - 1}]]
  }
  return $names
}

set spine_fields [concat req_valid [lsearch -all -inline -not -regexp [ports_like req_*] {^req_(valid|credit)$}]]
set response_fields [concat [ports_like rsp_*] req_credit]
set request_ports [width req_valid]
set banks [width rsp_valid]

set ring_pins [concat [whole [ports_like ring_in_*]] [whole [ports_like ring_out_*]]]

# GROUPS, NORTH TO SOUTH
set upper_ports [expr {($request_ports + 1) / 2}]
set pin_groups [list [slice $response_fields 0 $banks]]
for {set port 0} {$port < $upper_ports} {incr port} {
  lappend pin_groups [slice $spine_fields $port $request_ports]
}
lappend pin_groups {clk rst_n ring_clk ring_rst_n}
for {set port $upper_ports} {$port < $request_ports} {incr port} {
  lappend pin_groups [slice $spine_fields $port $request_ports]
}
for {set bank 1} {$bank < $banks} {incr bank} {
  lappend pin_groups [slice $response_fields $bank $banks]
}
lappend pin_groups $ring_pins [concat scan_en [whole {scan_in scan_out}]]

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

# ROW REPEATERS OF THE SPINE
# Every spine field reaches the same pin of all eight partitions. Left to
# placement and repair, each pin got its own repeater chain from the port
# stage: four M6 runs across the first column for each bit, and eight wires
# up or down the west strip. Each net is split here into one repeater a row,
# at the row's pin height in the strip's east part, which drives that row's
# four pins over a single M6 run. The repeaters and their nets are kept
# from removal and further buffering, so placement and repair work only on
# the way from the port stage to the two repeaters. The split comes before
# global placement, whose own buffering would otherwise split the nets first.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_pair"} continue
  dict lappend rows [[$inst getBBox] yMin] [$inst getName]
}
if {[dict size $rows] != 2} {
  error "spine: expected two rows of partitions, found [dict size $rows]"
}

set spine_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_pair"} continue
  foreach iterm [$inst getITerms] {
    if {![string match $spine_pin_pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend spine_nets [$net getName] $iterm
  }
}

set split 0
set field 0
set row_nets {}
set spine_row_places {}
foreach {name iterms} $spine_nets {
  if {[llength $iterms] != 8} {
    error "spine: net $name reaches [llength $iterms] partition pins, not 8"
  }
  set inset [expr {$spine_row_inset + $field % $spine_row_columns * $spine_row_column_pitch}]
  dict for {row_y partitions} $rows {
    set loads {}
    set pin_y 0
    foreach iterm $iterms {
      if {[[$iterm getInst] getName] ni $partitions} continue
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
      set pin_y [expr {$pin_y + $y}]
    }
    set pin_y [expr {$pin_y / double([llength $loads]) / $dbu}]
    insert_buffer -buffer_cell $spine_row_buffer -load_pins $loads \
      -location [list [expr {$strip_east / double($dbu) - $inset}] $pin_y] \
      -buffer_name spine_row_${split} -net_name spine_row_net_${split}

    # The tool may number the names it was given, so the new net and its
    # driver are read back from a load.
    set row_net [[[$block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]] \
      findITerm [get_property [lindex $loads 0] lib_pin_name]] getNet]
    foreach row_iterm [$row_net getITerms] {
      if {[$row_iterm isOutputSignal]} {
        set row_buffer [[$row_iterm getInst] getName]
      }
    }
    lappend row_nets [$row_net getName]
    lappend spine_row_places $row_buffer [list [expr {$strip_east - round($inset * $dbu)}] \
      [expr {round($pin_y * $dbu)}]]
    incr split
  }
  incr field
}
set_dont_touch [get_nets $row_nets]
set_dont_touch [get_cells [dict keys $spine_row_places]]
layout_hook net_layers [get_nets $row_nets] $spine_row_layers
puts "spine: [dict size $spine_nets] spine nets split into $split row nets"

source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/scratchpad/scan_top.tcl

read_db [file join $build_dir 2_scan.odb]
source flow/common/tech.tcl
read_liberty [file join $abstract_dir bank_pair_SS.lib]
stage_constraints
source flow/scratchpad/ideal_clock.tcl

source flow/scratchpad/regions.tcl

# PARTITION NETS
# Every net with a partition pin keeps to the partition layers, but the
# clocks, which get their own tree, and scan_en, which reaches every top flop.
set block [ord::get_db_block]
set partition_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_pair"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {clk ring_clk scan_en}} continue
    dict set partition_nets [$net getName] 1
  }
}

# rst_n crosses the die to the scheduler port's synchronizer.
dict set partition_nets [[[$block findBTerm rst_n] getNet] getName] 1
layout_hook net_layers [get_nets [dict keys $partition_nets]] $partition_net_layers
puts "place: [dict size $partition_nets] partition nets on $partition_net_layers"

# SYNCHRONIZERS
# Repair must not copy or resize the reset synchronizers' flops.
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

source flow/scratchpad/spine.tcl

# GLOBAL PLACEMENT
# Routability-driven, with a fifth of each layer held back in its estimate of
# the routes.
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.2
}
global_placement -timing_driven -routability_driven -density $place_density

# PORT STAGE FLOPS
# The placer leaves many port stage flops in the first two channels, beside
# the partition pins they drive, which stretches the address checks from the
# west edge to 500 um. Those east of the strip's last 20 um go back to a
# column 25 um inside its edge, at their own height, and the rest is placed
# again from where it stands with them locked. At the edge itself they
# crowded the row repeaters, and no such placement routed below 200,000
# violations.
set port_flops {}
set moved 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match $port_stage_flops [$inst getName]]} continue
  lappend port_flops $inst
  lassign [$inst getLocation] x y
  if {$x > $strip_east - round($port_flop_reach * $dbu)} {
    $inst setLocation [expr {$strip_east - round($port_flop_inset * $dbu)}] $y
    incr moved
  }
}
puts "place: $moved port stage flops moved into the west strip"

# SPINE VALID GATES
# Each partition's request valid from a port is the port stage's spine valid
# flop masked by its check flop, one gate after the flops. The placer pulled
# some of these gates 130 um up the strip, and their wires to the far
# partitions then ran 680 um. Each goes beside its port's check flop.
set check_flops [dict create]
foreach flop $port_flops {
  if {[regexp {gen_port\\?\[([0-9]+)\\?\]\.u_port_stage\.new_good_q} [$flop getName] -> port]} {
    dict set check_flops $port $flop
  }
}
set valid_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_pair"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^req_valid\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> port]} continue
    if {![dict exists $check_flops $port] || [$iterm getNet] eq "NULL"} continue
    set outputs [lmap term [[$iterm getNet] getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
    if {[llength $outputs] != 1} continue
    set driver [get_cells [[lindex $outputs 0] getName]]

    # Placement's own buffers are passed back to the gate.
    while {[get_property $driver is_buffer]} {
      set input [get_pins -of_objects $driver -filter "direction == input"]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
    set gate [$block findInst [get_full_name $driver]]
    if {[[$gate getMaster] isSequential]} continue
    lassign [[dict get $check_flops $port] getLocation] x y
    $gate setLocation [expr {$x + round(1.0 * $dbu)}] $y
    lappend port_flops $gate
    incr valid_gates
  }
}
puts "place: $valid_gates spine valid gates beside their check flops"

# SLOT TABLE COPIES
# Each port stage's copy of the slot table feeds its address check, whose
# other inputs are the port's address pins. The placer held the copies by the
# table's wires at mid-height, up to 270 um from the pins, so each copy goes
# to a block in the strip at the centre of its port's address pins.
set copy_flops 0
for {set port 0} {$port < 9} {incr port} {
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$port == 8} {
      set hit [regexp {^dma_req_addr\[} $name]
    } else {
      set hit [expr {[regexp {^core_req_addr\[([0-9]+)\]$} $name -> bit] && $bit / 13 == $port}]
    }
    if {!$hit} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
  set index 0
  foreach inst [$block getInsts] {
    if {![string match "gen_port\\\[$port\\\].u_port_stage.slot_copy*" [string map {\\ ""} [$inst getName]]]} continue
    set x [expr {round((10.0 + 3.0 * ($index % 8)) * $dbu)}]
    set y [expr {$centre + round((1.08 * ($index / 8) - 4.32) * $dbu)}]
    $inst setLocation $x $y
    incr index
    incr copy_flops
  }
}
puts "place: $copy_flops slot table copy flops beside their address pins"

foreach inst $port_flops {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach inst $port_flops {
  $inst setPlacementStatus PLACED
}

# The row repeaters go back to their places at their row's pin height,
# wherever global placement took them.
foreach {buffer location} $spine_row_places {
  [$block findInst $buffer] setLocation {*}$location
}

# SCAN CHAINS
scan_stitch_top $scan_chains $scan_input $scan_output

# REPAIR
# Every port that switches gets its own buffer. scan_en, rst_n's copy and the
# spine fields reach thousands of pins, so their trees are built here.
estimate_parasitics -placement
buffer_ports

# A branch across the die is repeated once, where the column channel nearest
# its midpoint meets the channel between the partition rows, since no cell
# stands over a partition. Left to repair, it became a chain of twenty small
# buffers along the row channel.
proc reset_repeater_location {x y loads} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set far_x 0.0
  foreach load $loads {
    lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] load_x load_y
    set far_x [expr {$far_x + $load_x / double($dbu) / [llength $loads]}]
  }
  set middle [expr {($x + $far_x) / 2.0}]
  set boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "bank_pair" ? [$inst getBBox] : [continue]}
  }]
  set best_x $middle
  foreach box $boxes {
    set channel_x [expr {([$box xMin] / double($dbu)) - $::channel_limit / 2.0}]
    if {abs($channel_x - $middle) < abs($best_x - $middle) || $best_x == $middle} {
      set best_x $channel_x
    }
  }
  set lower_top [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMax] / double($dbu)}}]]
  set upper_bottom [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMin] / double($dbu)}}]]
  list $best_x [expr {($lower_top + $upper_bottom) / 2.0}]
}

# The resets meet only the synchronizers' flops, which repair may not touch,
# so the port buffering passes them by. Each gets its buffer here, beside its
# pin, with its flops released for the insertion only, and the net behind
# the buffer keeps the port net's layers. Buffers that timing-driven
# placement put on the way are taken out first, so that the flops beside the
# pin hang on one short net, and a synchronizer across the die gets a branch
# of its own.
proc buffer_reset_port {port} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  set flops {}
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
    set flop [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$flop findITerm [get_property $pin lib_pin_name]]
    $flop setDoNotTouch 0
    $iterm disconnect
    $iterm connect $port_net
    lappend loads $pin
    lappend flops $flop
  }
  eliminate_dead_logic

  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[$box xMin] == [[$block getDieArea] xMin] ? [$box xMax] / double($dbu) + 1.0 : [$box xMin] / double($dbu) - 1.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set near_loads {}
  set far_loads {}
  foreach load $loads flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    if {hypot($flop_x / double($dbu) - $x, $flop_y / double($dbu) - $y) > $::reset_branch_distance} {
      lappend far_loads $load
    } else {
      lappend near_loads $load
    }
  }
  foreach {buffer net_name branch_loads} [list ${port}_port_buffer ${port}_buffered $near_loads \
                                              ${port}_far_buffer ${port}_far $far_loads] {
    if {![llength $branch_loads]} continue
    insert_buffer -load_pins $branch_loads -buffer_cell $::reset_port_buffer -location [list $x $y] \
      -buffer_name $buffer -net_name $net_name
    set load [lindex $branch_loads 0]
    set net [[[$block findInst [get_full_name [get_cells -of_objects $load]]] \
      findITerm [get_property $load lib_pin_name]] getNet]
    layout_hook net_layers [get_nets [$net getName]] $::partition_net_layers
    if {$branch_loads eq $far_loads} {
      set repeater [reset_repeater_location $x $y $far_loads]
      insert_buffer -load_pins $branch_loads -buffer_cell $::reset_port_buffer -location $repeater \
        -buffer_name ${port}_far_repeater -net_name ${port}_far_end
      set far_end [[[$block findInst [get_full_name [get_cells -of_objects $load]]] \
        findITerm [get_property $load lib_pin_name]] getNet]
      layout_hook net_layers [get_nets [$far_end getName]] $::partition_net_layers
      set_dont_touch [get_nets [$far_end getName]]
      puts [format "place: %s repeater at (%.1f, %.1f)" $port {*}$repeater]
    }
    set_dont_touch [get_nets [$net getName]]
    puts "place: $port buffered for [llength $branch_loads] loads on [$net getName]"
  }
  foreach flop $flops {
    $flop setDoNotTouch 1
  }
}
buffer_reset_port rst_n
buffer_reset_port ring_rst_n

repair_design

# Setup repair goes on past the ends it cannot meet, and may spend area on
# speed. Without that it stopped early and left the spine and response nets
# on chains of small buffers.
layout_hook repair_settings
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report 3_place
stage_save 3_place
write_verilog [file join $build_dir 3_place.v]

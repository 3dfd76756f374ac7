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

# The resets meet only the synchronizers' flops, which repair may not touch,
# so the port buffering passes them by. Each gets its buffer here, beside its
# pin, with its flops released for the insertion only, and the net behind
# the buffer keeps the port net's layers.
proc buffer_reset_port {port} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads [get_pins -of_objects [get_nets [[[$block findBTerm $port] getNet] getName]] -filter "direction == input"]
  set flops [lmap load $loads {$block findInst [get_full_name [get_cells -of_objects $load]]}]
  foreach flop $flops {
    $flop setDoNotTouch 0
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[$box xMin] == [[$block getDieArea] xMin] ? [$box xMax] / double($dbu) + 1.0 : [$box xMin] / double($dbu) - 1.0}]
  insert_buffer -load_pins $loads -buffer_cell $::reset_port_buffer \
    -location [list $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  foreach flop $flops {
    $flop setDoNotTouch 1
  }
  set load [lindex $loads 0]
  set net [[[lindex $flops 0] findITerm [get_property $load lib_pin_name]] getNet]
  layout_hook net_layers [get_nets [$net getName]] $::partition_net_layers
  puts "place: $port buffered for [llength $loads] loads on [$net getName]"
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

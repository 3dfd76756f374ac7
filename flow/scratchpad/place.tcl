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
global_placement -timing_driven -density $place_density

# WEST STRIP FLOPS
# Port stage and landing buffer flops that the placer took out to the column
# channels, beside the partition pins they drive, go back to the
# strip's east edge at their own height. Left there, the credit counters and
# spine valids stretched the request check 400 um out and back. A region
# for them made global placement diverge, and nested the reset region.
set moved 0
set strip_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set held 0
  foreach pattern $west_strip_flops {
    if {[string match $pattern [$inst getName]]} {
      set held 1
    }
  }
  if {!$held} continue
  lappend strip_flops $inst
  lassign [$inst getLocation] x y
  if {$x > $strip_east - 2 * $dbu} {
    $inst setLocation [expr {$strip_east - 3 * $dbu}] $y
    incr moved
  }
}
puts "place: $moved flops moved back into the west strip"

# The request checks and credit logic between those flops stayed out in the
# channels, up to 270 um east of both their port pins and their flops. They
# are placed again from where they stand, with the strip's flops locked.
foreach inst $strip_flops {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -density $place_density
foreach inst $strip_flops {
  $inst setPlacementStatus PLACED
}

# The row repeaters go back to their row's pin height beside the strip's
# east edge, wherever global placement took them.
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

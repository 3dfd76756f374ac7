source flow/bank_pair/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
stage_load 3_place $clock_corners

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, and hold repair would then pad every SRAM input.
# Their clock pins come off the clock net here and go onto the register tree
# after it is built.
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[layout_hook tree_options]

# Each SRAM joins the leaf net of clk, not behind a clock gate, whose driver
# is nearest its clock pin.
proc ungated_clock_net {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![ungated_clock_net $net $clock_net]} continue
  lappend leaves [list $net $driver]
}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_driver $driver
    }
  }
  $pin connect $best
  puts [format "clock: %s on %s, %.1f um from its driver" [$sram getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # The wire to the SRAM's clock pin gets a buffer of its own beside the leaf
  # driver. Hung on the leaf directly, one SRAM 14 um away slowed the leaf's
  # flops to 73 ps of slew at TT, over the kit's 60 ps limit.
  lassign [$best_driver getLocation] driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $clock_buffers 1] -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
}

# SCAN CHAIN ORDER
scan_reorder_by_clock $scan_chains $scan_input $scan_output

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [file join $build_dir 4_clock_skew.rpt]

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report 4_clock
stage_save 4_clock
write_verilog [file join $build_dir 4_clock.v]

# CONGESTION
global_route -allow_congestion -verbose

source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/scratchpad/scan_top.tcl

set tech_stage_corners $clock_corners
read_db [file join $build_dir 4_groute.odb]
source flow/common/tech.tcl
foreach corner $clock_corners {
  read_liberty -corner $corner [file join $abstract_dir bank_pair_$corner.lib]
}
stage_constraints

# CLOCK WIRES
# The trunk to the partitions runs over them on M6, so the tree is planned
# with that layer's resistance and capacitance.
set_wire_rc -clock -layer $clock_trunk_layer

# TREE
# The partitions' clock pins are sinks with the insertion delay of their
# views, so the builder clocks them that much ahead of the top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[layout_hook tree_options]

# SCAN CHAIN ORDER
scan_reorder_by_clock $scan_chains $scan_input $scan_output

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [file join $build_dir 5_clock_skew.rpt]

# GLOBAL ROUTE
# The tree is judged on global routes: on routed clock nets the register tree
# in the strips comes later than on estimates, while the trunk over the
# partitions changes little.
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
layout_hook even_tree
estimate_parasitics -global_routing
global_route -start_incremental

# PARTITION CLOCK BALANCE
# Each partition's registers see the arrival at its clock pin plus its own
# insertion delay. Where that comes earlier than the mean arrival at the top's
# registers, buffers go in front of the partition's clock pin one at a time
# until it no longer does, so that the responses and credit returns into the
# top need no hold padding for the difference.
source flow/scratchpad/ideal_clock.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "bank_pair"} {
    lappend top_clock_pins $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}
set top_mean [mean_arrival $top_clock_pins]
puts [format "clock: top registers at %.1f ps on average, %d clock pins" $top_mean [llength $top_clock_pins]]

set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "bank_pair" ? [$inst getName] : [continue]}
}]]
foreach partition $partitions {
  set pin [get_pins $partition/clk]
  lassign [[[$block findInst $partition] findITerm clk] getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]]
  set added 0
  while {[get_property $pin arrival_max_rise] + $partition_insertion < $top_mean - $clock_balance_tolerance
         && $added < $clock_balance_max_buffers} {
    insert_buffer -load_pins [list $pin] -buffer_cell $clock_balance_buffer \
      -location $location \
      -buffer_name ${partition}_clock_delay_$added -net_name ${partition}_clock_delay_net_$added
    incr added
  }
  if {$added} {
    set_dont_touch [get_cells ${partition}_clock_delay_*]
  }
  puts [format "clock: %s clk at %.1f ps after %d delay buffers, its registers at %.1f ps" $partition \
    [get_property $pin arrival_max_rise] $added [expr {[get_property $pin arrival_max_rise] + $partition_insertion}]]
}

# USEFUL SKEW AT THE PORT STAGES
# A port stage's check flops capture from the port inputs through the op and
# slot check, and launch into the stage's own logic with time to spare. Each
# is clocked later, a delay buffer at a time in front of its clock pin, while
# its output slack exceeds its input slack by more than a buffer's delay and
# its clock comes no later than port_skew_late after the mean arrival at the
# registers on port paths, the mean that the skew limit for those registers
# counts from.
set top_registers [dict create]
foreach cell [all_registers -clock clk -cells] {
  if {[get_property $cell ref_name] ne "bank_pair"} {
    dict set top_registers [get_full_name $cell] 1
  }
}
set port_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {scan|test_mode}]
set port_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {scan}]
set port_cells [concat \
  [get_fanout -from [get_ports $port_inputs] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports $port_outputs] -startpoints_only -only_cells]]
set port_clock_pins {}
foreach cell [lsort -unique $port_cells] {
  if {[dict exists $top_registers [get_full_name $cell]]} {
    lappend port_clock_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
}
set port_mean [mean_arrival $port_clock_pins]
set port_skew_cap [expr {$port_mean + $port_skew_late}]
puts [format "clock: %d registers on port paths at %.1f ps on average" [llength $port_clock_pins] $port_mean]
set skewed_flops 0
set skew_buffers 0
foreach pattern $port_skew_flops {
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set data_pin [get_pins $name/D]
    set out_pins [get_pins -of_objects $cell -filter "direction == output"]
    lassign [[$block findInst $name] getLocation] cell_x cell_y
    set location [list [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu) + 1.0}]]
    set added 0
    while {$added < $port_skew_max_buffers} {
      set in_slack [get_property $data_pin slack_max]
      set out_slack [tcl::mathfunc::min {*}[lmap pin $out_pins {get_property $pin slack_max}]]
      if {$in_slack >= 0 || $out_slack - $in_slack < 2 * $port_skew_step
          || [get_property $clock_pin arrival_max_rise] + $port_skew_step > $port_skew_cap} {
        break
      }
      set buffer_name [string map {. _ [ _ ] _ $ _} $name]_skew_$added
      insert_buffer -load_pins [list $clock_pin] -buffer_cell $clock_balance_buffer -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set_dont_touch [get_cells ${buffer_name}*]
      incr added
    }
    if {$added} {
      incr skewed_flops
      incr skew_buffers $added
    }
  }
}
puts [format "clock: %d port stage flops clocked later by %d delay buffers, up to %.1f ps" \
  $skewed_flops $skew_buffers $port_skew_cap]
detailed_placement
global_route -end_incremental -allow_congestion

# REPAIR ON GLOBAL ROUTES
# Legalizing leaves the timer on placement estimates, which clock the strip
# ahead of the partitions, so each repair starts from the global routes again.
# The chains reordered after the tree have hops that placement's repair never
# saw, so slew and load come first.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental -allow_congestion

# BUFFER CHAINS OVER A SMALL AREA
# Setup repair buffers a wide net along its Steiner tree, so the grant of a
# landing buffer reached its 71 select gates, all within 64 x 48 um, through
# eight or nine buffers in a row. Runs of four or more buffers on a failing
# path that stand within chain_box_um of each other are taken out, and those
# nets are buffered and repaired again (runs scratchpad_route_6, trial t20).
set chain_box_um 100.0
global_route -allow_congestion
estimate_parasitics -global_routing
set chain_buffers [dict create]
set dbu_um [[ord::get_db_tech] getDbUnitsPerMicron]
proc chain_keep {run} {
  global chain_buffers chain_box_um dbu_um
  if {[llength $run] < 4} return
  set xs {}
  set ys {}
  foreach cell $run {
    lassign [[sta::sta_to_db_inst [get_cells $cell]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu_um)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu_um)}]
  if {$dx <= $chain_box_um && $dy <= $chain_box_um} {
    foreach cell $run {
      dict set chain_buffers $cell 1
    }
  }
}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
  set run {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set db_cell [sta::sta_to_db_inst $cell]
    set touchable [expr {![$db_cell isDoNotTouch]}]
    foreach iterm [$db_cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        set touchable 0
      }
    }
    if {[get_property $cell is_buffer] && $touchable} {
      lappend run [get_full_name $cell]
    } else {
      chain_keep $run
      set run {}
    }
  }
  chain_keep $run
}
puts [format "clock: %d buffers in short chains on failing paths, setup %.1f ps" \
  [dict size $chain_buffers] [worst_slack -max]]
global_route -start_incremental
remove_buffers [dict keys $chain_buffers]
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental -allow_congestion

# HOLD CELLS
# Port inputs are held against the mean arrival at the registers, about
# 450 ps at FF on global routes, so their 5% clock derate alone asks for about
# 30 ps of delay on each of 1,440 input bits. The kit's delay cells, which the
# flow bars with every xp cell, give that with one or two cells where buffers
# took eight.
unset_dont_use [get_lib_cells $hold_delay_cells]

# Hold is judged on a fresh global route of the whole design. Straight after
# the incremental routes of setup repair, the timer read the port inputs'
# hold up to 235 ps short where fresh routes of the same placement read 60 to
# 80 ps, and the repair padded the inputs to match (runs scratchpad_route_5,
# trial tfresh).
global_route -allow_congestion
estimate_parasitics -global_routing
puts [format "clock: before hold repair on fresh global routes: setup %.1f ps, hold %.1f ps" \
  [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file join $build_dir 5_clock_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
stage_report 5_clock
stage_save 5_clock
write_verilog [file join $build_dir 5_clock.v]

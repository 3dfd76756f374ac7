source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
source flow/common/tech_files.tcl
set ::clock_tree_built 1

# Both modes are timed here, each with scan_en held by its own case
# analysis as at sign-off, so the layout stages' free scan_en is dropped.
unset -nocomplain ::SCAN_EN_FREE

read_db [file join $build_dir 6_route.odb]

# LIBERTY
# Each corner's cells and partition view, every file read once. The SRAM's
# typical view stands in both corners.
suppress_message STA 1212
set corner_libs [dict create]
set read_libs {}
foreach corner $eco_corners {
  set libs [concat [dict get $tech_libs $corner] [list [file join $abstract_dir bank_pair_$corner.lib]]]
  foreach lib $libs {
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
  dict set corner_libs $corner $libs
}
source flow/common/tech_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use [get_lib_cells $eco_delay_cells]

# MODES AND SCENES
# One scene for each mode and corner. The SDC takes its mode from
# SIGNOFF_MODE while it is read.
foreach mode $eco_modes {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode $sdc_file
}
set eco_scenes {}
foreach mode $eco_modes {
  foreach corner $eco_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    lappend eco_scenes ${mode}_$corner
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef [file join $build_dir 6_route.spef]

# SLACK QUERIES
# Slacks are read from the endpoint report. A slack line that the pattern
# does not take stops the stage, rather than leaving an end unseen.
proc report_slacks {args} {
  sta::redirect_string_begin
  report_checks -format end -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend slacks $pin $slack
    } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
      error "eco: unread slack line: $line"
    }
  }
  return $slacks
}

proc pin_slack {pin min_max scenes} {
  set worst 1e9
  foreach scene $scenes {
    foreach {name slack} [report_slacks -path_delay $min_max -to $pin -scenes $scene] {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc scene_summary {label} {
  foreach scene $::eco_scenes {
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

scene_summary before

# REPEATER CHAINS
# Repair strings small buffers 20 to 40 um apart along long wires: in the
# layout of 49e7fe2 a credit return ran 537 um through 23 of them, mostly
# BUFx2, in 743 ps, where a repeated wire of that length takes about 200 ps.
# On every path under eco_chain_slack, a run of two or more buffers, each
# between two nets of one load, is thinned: a buffer stays where the next
# buffer, or the run's load, stands farther than eco_chain_spacing from the
# last one that stays (the run's driver to begin with), the first stays
# behind a driver that is not a buffer, and every buffer that stays becomes
# eco_chain_buffer. Buffers on nets of several loads, dont_touch cells and
# dont_touch nets (the spine row nets) are left as they are. The changed
# nets are routed and extracted before the ECO goes on.
set eco_chain_slack $eco_setup_margin
set eco_chain_spacing 80.0
set eco_chain_buffer BUFx12f_ASAP7_75t_L

proc chain_buffer_point {cell inst} {
  if {[$inst isDoNotTouch] || ![get_property $cell is_buffer]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$net isDoNotTouch]} {
      return 0
    }
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      return 0
    }
  }
  return 1
}

proc thin_repeater_chains {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keep [dict create]
  set drop [dict create]
  set ::chain_sta_cells [dict create]
  set runs 0
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                  -slack_max $::eco_chain_slack] {
    # The path's drivers in order, each as {instance chain_buffer x y}, and
    # its end register last.
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
        lappend points [list {} 0 [$box xMin] [$box yMin]]
        continue
      }
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      dict set ::chain_sta_cells [$inst getName] $cell
      lappend points [list [$inst getName] [chain_buffer_point $cell $inst] $x $y]
    }
    set end_pin [get_property $path endpoint]
    if {[get_property $end_pin is_port]} {
      set box [[lindex [[$block findBTerm [get_full_name $end_pin]] getBPins] 0] getBBox]
      lappend points [list {} 0 [$box xMin] [$box yMin]]
    } else {
      set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
      lassign [$end_inst getLocation] x y
      lappend points [list [$end_inst getName] 0 $x $y]
    }
    set count [llength $points]
    set first 0
    while {$first < $count} {
      if {![lindex $points $first 1]} {
        incr first
        continue
      }
      set next $first
      while {$next < $count && [lindex $points $next 1]} {
        incr next
      }
      # A run from first to next - 1, driven by the point before it and
      # loading the point after it.
      if {$first == 0 || $next >= $count || $next - $first < 2} {
        set first $next
        continue
      }
      incr runs
      lassign [lindex $points [expr {$first - 1}]] driver driver_buffer anchor_x anchor_y
      for {set k $first} {$k < $next} {incr k} {
        lassign [lindex $points $k] name buffer x y
        lassign [lindex $points [expr {$k + 1}]] next_name next_buffer next_x next_y
        set reach [expr {(abs($next_x - $anchor_x) + abs($next_y - $anchor_y)) / double($dbu)}]
        if {($k == $first && !$driver_buffer) || $reach > $::eco_chain_spacing} {
          dict set keep $name 1
          set anchor_x $x
          set anchor_y $y
        } else {
          dict set drop $name 1
        }
      }
      set first $next
    }
  }
  foreach name [dict keys $keep] {
    dict unset drop $name
  }

  # Each removed buffer's load is found on its net after the removal.
  set load_terms {}
  foreach name [dict keys $drop] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $drop [[$load getInst] getName]]} {
          lappend load_terms [list [[$load getInst] getName] [[$load getMTerm] getName]]
        }
      }
    }
  }
  if {[dict size $drop] > 0} {
    remove_buffers [dict keys $drop]
  }
  set nets {}
  foreach term $load_terms {
    set net [[[$block findInst [lindex $term 0]] findITerm [lindex $term 1]] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  set resized 0
  foreach name [dict keys $keep] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $::eco_chain_buffer} {
      replace_cell [dict get $::chain_sta_cells $name] $::eco_chain_buffer
      incr resized
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  puts [format "eco: %d repeater runs on paths under %.0f ps, %d buffers out, %d stay, %d of them resized" \
    $runs $::eco_chain_slack [dict size $drop] [dict size $keep] $resized]
  return [list [dict keys $keep] [lsort -unique $nets]]
}

# Moves only the given cells into legal places, every other cell locked.
proc legalize_only {cells} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach cell $cells {
    dict set moving $cell 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc route_again {nets report} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 {*}[layout_hook route_options]
}

global_route -start_incremental
lassign [thin_repeater_chains] chain_cells chain_nets
legalize_only $chain_cells
route_again $chain_nets [file join $build_dir 6_eco_chains_drc.rpt]
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef [file join $build_dir 6_eco_chains.spef]
read_spef [file join $build_dir 6_eco_chains.spef]
scene_summary chains

# OFFER CLOCKS
# The slot allocator's offer flops end the paths from sched_free_slot, and
# in the routed layout of 49e7fe2 their clock came 26 ps ahead of the mean
# arrival at the registers on port paths, where they missed setup by 54 ps
# with 64 to 216 ps in hand at their outputs (flat timing, which counts the
# input budget from the mean over every register, read -65.1 ps). Each of
# eco_skew_flops that misses setup takes a delay buffer at a time in front
# of its clock pin while its output slack exceeds its input slack by more
# than two steps and its clock, before the buffer goes in, comes a step or
# more ahead of that mean, the reference of the 55.5 ps limit for registers
# on port paths. A BUFx4 with its wires adds about 43 ps, so on the layout
# of 49e7fe2 each flop took one and its clock came 18 to 22 ps after the
# mean. The repair below then repairs hold with the rest.
set eco_skew_flops {u_slot_allocator.offer_slot* u_slot_allocator.offer_valid*}
set eco_skew_step 15.0

proc port_register_clock_mean {} {
  set top_registers [dict create]
  foreach cell [all_registers -clock clk -cells] {
    if {[get_property $cell ref_name] ne "bank_pair"} {
      dict set top_registers [get_full_name $cell] 1
    }
  }
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {scan|test_mode}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {scan}]
  set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
  set sum 0.0
  set count 0
  foreach cell [lsort -unique $cells] {
    if {![dict exists $top_registers [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
global_route -start_incremental
set skew_mean [port_register_clock_mean]
set skew_cells {}
set skew_nets {}
foreach pattern $eco_skew_flops {
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set data_pin [get_pins $name/D]
    set out_pins [get_pins -of_objects $cell -filter "direction == output"]
    lassign [[sta::sta_to_db_inst $cell] getLocation] cell_x cell_y
    set location [list [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu) + 1.0}]]
    set added 0
    while {$added < $port_skew_max_buffers} {
      set in_slack [get_property $data_pin slack_max]
      set out_slack [tcl::mathfunc::min {*}[lmap pin $out_pins {get_property $pin slack_max}]]
      if {$in_slack >= 0 || $out_slack - $in_slack < 2 * $eco_skew_step
          || [get_property $clock_pin arrival_max_rise] + $eco_skew_step > $skew_mean} {
        break
      }
      set buffer_name [string map {. _ [ _ ] _ $ _} $name]_eco_skew_$added
      lappend skew_nets [get_full_name [get_nets -of_objects $clock_pin]]
      insert_buffer -load_pins [list $clock_pin] -buffer_cell $clock_balance_buffer -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set_dont_touch [get_cells ${buffer_name}*]
      lappend skew_cells [get_full_name [get_cells ${buffer_name}*]]
      lappend skew_nets [get_full_name [get_nets -of_objects $clock_pin]]
      incr added
    }
    puts [format "eco: %s clocked %d buffers later, at %.1f ps against the mean of %.1f ps, setup %.1f ps" \
      $name $added [get_property $clock_pin arrival_max_rise] $skew_mean [get_property $data_pin slack_max]]
  }
}
legalize_only $skew_cells
route_again [lsort -unique $skew_nets] [file join $build_dir 6_eco_skew_drc.rpt]
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef [file join $build_dir 6_eco_skew.spef]
read_spef [file join $build_dir 6_eco_skew.spef]
scene_summary clocks

# SETUP REPAIR ON EXTRACTED WIRES
# With the chains thinned, repair on extracted wires sizes, buffers and
# moves on the paths that still miss, routes its changes and extracts again,
# round by round, in both modes at both corners. Slew and load are left to
# the steps below, which split the spine row nets for the partition pins'
# limits: in a trial on the layout of 49e7fe2 a repair that took them on
# first lost 55 ps of setup for them. Hold ends are padded after it.
layout_hook eco_setup_repair
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef [file join $build_dir 6_eco_repair.spef]
read_spef [file join $build_dir 6_eco_repair.spef]
scene_summary repaired

# FAILING ENDS
# Data pins of the listed registers whose hold is short of the target in
# any scene. Scan inputs are left alone, since a cell there would also
# delay the shift path of the chain.
set ends [dict create]
foreach scene $eco_scenes {
  foreach {name slack} [report_slacks -path_delay min -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $eco_hold_target] {
    if {![string match */D $name]} {
      continue
    }
    set register [file dirname $name]
    set listed 0
    foreach pattern $eco_hold_endpoints {
      if {[string match $pattern $register]} {
        set listed 1
      }
    }
    if {$listed} {
      dict set ends $name {}
    }
  }
}
puts "eco: [dict size $ends] ends short of the hold target"

proc pin_object {name} {
  get_pins [string map {\[ \\\[ \] \\\]} $name]
}

set setup_scenes [lsearch -all -inline $eco_scenes *_SS]
set end_state [dict create]
set skipped 0
foreach name [dict keys $ends] {
  set pin [pin_object $name]
  set setup [pin_slack $pin max $setup_scenes]
  set hold [pin_slack $pin min $eco_scenes]
  # An end without room for any delay is left as it is.
  if {$setup < $eco_setup_margin} {
    puts [format "eco: %s left, setup %.1f ps" $name $setup]
    incr skipped
    continue
  }
  dict set end_state $name [dict create pin $pin chain {} size -1 done 0 \
    setup_before $setup hold_before $hold]
}

# DELAY CELLS
# Each round steps every open end up by one delay cell size, or adds a
# cell in series once the largest is in, then times the touched ends. A
# step that takes an end's setup below the margin is taken back, and the
# end is closed at the size before it.
proc step_up {name} {
  global end_state eco_delay_cells eco_max_cells
  set state [dict get $end_state $name]
  set chain [dict get $state chain]
  set size [dict get $state size]
  set pin [dict get $state pin]
  if {[llength $chain] > 0 && $size < [llength $eco_delay_cells] - 1} {
    incr size
    replace_cell [get_cells [lindex $chain end]] [lindex $eco_delay_cells $size]
  } elseif {[llength $chain] < $eco_max_cells} {
    set size 0
    set cell [insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold]
    lappend chain [get_full_name $cell]
  } else {
    return 0
  }
  dict set end_state $name [dict replace $state chain $chain size $size]
  return 1
}

proc step_back {name} {
  global end_state eco_delay_cells
  set state [dict get $end_state $name]
  set chain [dict get $state chain]
  set size [dict get $state size]
  set last [lindex $chain end]
  if {[llength $chain] > 1 && $size == 0} {
    remove_buffers [list $last]
    set chain [lrange $chain 0 end-1]
    set size [expr {[llength $eco_delay_cells] - 1}]
  } elseif {$size > 0} {
    incr size -1
    replace_cell [get_cells $last] [lindex $eco_delay_cells $size]
  } else {
    remove_buffers [list $last]
    set chain {}
    set size -1
  }
  dict set end_state $name [dict replace $state chain $chain size $size]
}

global_route -start_incremental

# STACKED BUFFERS
# Setup repair can string buffers on one spot of a long net, each adding
# about 18 ps and no drive (part_scan_in[15] ran through 40, in stacks of up
# to ten, in trial t28). On a path that misses setup, runs of three or more
# buffers that stand within eco_stack_um of the one before are cut to their
# last, which drives the wire on, run by run until the setup miss and
# eco_setup_margin are covered. The delay that goes, read at SS, must leave
# the end's hold in every scene at the target.
set eco_stack_um 3.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stack_removed [dict create]
set stack_kept [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max 0.0] {
  set groups {}
  set group {}
  set last_xy {}
  set input_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      set input_arrival $arrival
      continue
    }
    set cell [get_cells -of_objects $pin]
    set db_cell [sta::sta_to_db_inst $cell]
    set xy [$db_cell getLocation]
    set buffer [expr {[get_property $cell is_buffer] && ![$db_cell isDoNotTouch]}]
    set near [expr {$last_xy ne {}
                    && abs([lindex $xy 0] - [lindex $last_xy 0]) <= $eco_stack_um * $dbu
                    && abs([lindex $xy 1] - [lindex $last_xy 1]) <= $eco_stack_um * $dbu}]
    if {$buffer && $near && $group ne {}} {
      lappend group [list [get_full_name $cell] $arrival]
    } else {
      if {[llength $group] >= 4} {
        lappend groups $group
      }
      # A group starts with the arrival at its first buffer's input.
      set group [expr {$buffer ? [list [list {} $input_arrival] [list [get_full_name $cell] $arrival]] : {}}]
    }
    set last_xy $xy
  }
  if {[llength $group] >= 4} {
    lappend groups $group
  }
  if {$groups eq {}} continue

  set end_pin [get_property $path endpoint]
  set needed [expr {$eco_setup_margin - [get_property $path slack]}]
  set allowed [expr {[pin_slack $end_pin min $eco_scenes] - $eco_hold_target}]
  set removed_delay 0.0
  foreach group $groups {
    if {$removed_delay >= $needed} break
    set delay [expr {[lindex $group end-1 1] - [lindex $group 0 1]}]
    if {$removed_delay + $delay > $allowed} continue
    set removed_delay [expr {$removed_delay + $delay}]
    foreach entry [lrange $group 1 end-1] {
      dict set stack_removed [lindex $entry 0] 1
    }
    dict set stack_kept [lindex $group end 0] 1
  }
  puts [format "eco: %.1f ps of stacked buffers out before %s, %.1f ps needed, hold allows %.1f ps" \
    $removed_delay [get_full_name $end_pin] $needed $allowed]
}
foreach name [dict keys $stack_kept] {
  dict unset stack_removed $name
}
if {[dict size $stack_removed] > 0} {
  remove_buffers [dict keys $stack_removed]
}
set stack_nets {}
foreach name [dict keys $stack_kept] {
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
  lappend stack_nets [get_full_name [get_nets -of_objects $input]]
}
puts [format "eco: %d stacked buffers taken out before %d kept ones" [dict size $stack_removed] \
  [dict size $stack_kept]]

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set stepped {}
  dict for {name state} $end_state {
    if {![dict get $state done] && [step_up $name]} {
      lappend stepped $name
    } else {
      dict set end_state $name done 1
    }
  }
  if {[llength $stepped] == 0} {
    break
  }
  set taken_back 0
  foreach name $stepped {
    set pin [dict get $end_state $name pin]
    set setup [pin_slack $pin max $setup_scenes]
    if {$setup < $eco_setup_margin} {
      step_back $name
      dict set end_state $name done 1
      incr taken_back
    } elseif {[pin_slack $pin min $eco_scenes] >= $eco_hold_target} {
      dict set end_state $name done 1
    }
  }
  puts "eco: round $round stepped [llength $stepped] ends, took back $taken_back"
}

# DELAY UPSTREAM
# An end that its own pin cannot pad without losing the setup margin takes
# its cells further up its shortest path instead, one at a time, each at the
# last pin of the path whose every path keeps the margin. The shortest path
# to such an end usually leaves the longest one before the end's own gates
# (an op bit beside the slot check, say), so the cell costs that path
# nothing.
proc through_slack {pin min_max scenes} {
  set worst 1e9
  foreach scene $scenes {
    foreach {name slack} [report_slacks -path_delay $min_max -through $pin -scenes $scene] {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set upstream_cells {}
set upstream_nets {}
set open_ends {}
foreach name [dict keys $ends] {
  set pin [pin_object $name]
  if {[pin_slack $pin min $eco_scenes] < $eco_hold_target} {
    lappend open_ends $name
  }
}
foreach name $open_ends {
  set pin [pin_object $name]
  set placed 0
  while {$placed < 2 * $eco_max_cells && [pin_slack $pin min $eco_scenes] < $eco_hold_target} {
    set worst_scene ""
    set worst 1e9
    foreach scene $eco_scenes {
      set slack [pin_slack $pin min [list $scene]]
      if {$slack < $worst} {
        set worst $slack
        set worst_scene $scene
      }
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $worst_scene] 0]
    set candidates {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $point_pin] -filter "direction == output"]
      if {![llength $driver]} continue
      lappend candidates $point_pin
    }
    set target ""
    foreach candidate [lreverse [lrange $candidates 0 end-1]] {
      if {[through_slack $candidate max $setup_scenes] >= $eco_setup_margin + 30.0} {
        set target $candidate
        break
      }
    }
    if {$target eq ""} break
    set net [get_full_name [get_nets -of_objects $target]]
    set cell [insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins $target \
      -buffer_name eco_upstream -net_name eco_upstream]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[through_slack $output max $setup_scenes] < $eco_setup_margin} {
      remove_buffers [list [get_full_name $cell]]
      break
    }
    lappend upstream_cells [get_full_name $cell]
    lappend upstream_nets $net [get_full_name [get_nets -of_objects $output]]
    incr placed
  }
  puts [format "eco: %s given %d cells up its paths, hold %.1f ps" $name $placed [pin_slack $pin min $eco_scenes]]
}

# SLEW ON THE SPINE ROW NETS
# A row net runs about 300 um of M6 from its repeater in the strip to the
# fourth partition. Each partition input carries its own slew limit in the
# partition's views, which is lower where the partition's layout has a long
# wire behind the pin (160 ps against the cells' 320 ps on some pins). A load
# is over its flag when its routed slew passes eco_slew_share of the least
# limit that the views of the ECO's corners give it; the share sits below one
# because the flow's extraction reads these nets about 12% faster than
# sign-off's. On a net with a load over its flag, the two far partitions'
# pins get a repeater of their own in the channel west of the nearer one, and
# where a near pin is over its flag, the two near pins get one in the channel
# west of the first column. In a pair so split, a pin whose limit is under
# eco_slew_alone gets a repeater to itself in the channel west of its own
# partition: shared with the other pin 71 um away, the worst of them read 181
# ps against 160 ps on the layout of 49e7fe2.
proc view_slew_limits {files} {
  set limits [dict create]
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found 0
    foreach {all pin limit} [regexp -all -inline \
        {pin\("([^"]+)"\)\s*\{\s*direction : input;[^\{\}]*?max_transition : ([0-9.]+);} $text] {
      incr found
      if {![dict exists $limits $pin] || $limit < [dict get $limits $pin]} {
        dict set limits $pin $limit
      }
    }
    if {$found == 0} {
      error "eco: no input slew limit read from $file"
    }
  }
  return $limits
}
set pin_slew_limits [view_slew_limits [lmap corner $eco_corners {file join $abstract_dir bank_pair_$corner.lib}]]

proc over_slew_flag {load} {
  set name [get_property $load lib_pin_name]
  if {![dict exists $::pin_slew_limits $name]} {
    error "eco: partition pin $name has no slew limit in the views"
  }
  set flag [expr {$::eco_slew_share * [dict get $::pin_slew_limits $name]}]
  return [expr {[get_property $load slew_max] > $flag}]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slew_cells {}
set slew_nets {}
set split_nets 0
set near_splits 0
set alone_splits 0
set partition_west [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank_pair"} {
    dict set partition_west [$inst getName] [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}

proc split_row_loads {net loads west} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y 0.0
  foreach load $loads {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $load]]] findITerm [get_property $load lib_pin_name]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set y [expr {$y + $pin_y / double($dbu) / [llength $loads]}]
  }
  set x [expr {$west - $::channel_limit / 2.0}]
  set cell [insert_buffer -buffer_cell $::spine_row_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew]
  lappend ::slew_cells [get_full_name $cell]
  lappend ::slew_nets [get_full_name [get_nets -of_objects [lindex $loads 0]]]
}

# Items are {partition_west load over_flag}, nearest first.
proc split_row_pair {net items} {
  set shared {}
  foreach item $items {
    lassign $item west load
    if {[dict get $::pin_slew_limits [get_property $load lib_pin_name]] < $::eco_slew_alone} {
      split_row_loads $net [list $load] $west
      incr ::alone_splits
    } else {
      lappend shared $item
    }
  }
  if {[llength $shared]} {
    split_row_loads $net [lmap item $shared {lindex $item 1}] [lindex $shared 0 0]
  }
}

foreach net [get_nets spine_row_net_*] {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] < 4} {
    continue
  }
  set by_x {}
  foreach load $loads {
    set partition [get_full_name [get_cells -of_objects $load]]
    lappend by_x [list [dict get $partition_west $partition] $load [over_slew_flag $load]]
  }
  set by_x [lsort -real -index 0 $by_x]
  set near [lrange $by_x 0 end-2]
  set far [lrange $by_x end-1 end]
  set near_over 0
  foreach item $near {
    incr near_over [lindex $item 2]
  }
  set far_over 0
  foreach item $far {
    incr far_over [lindex $item 2]
  }
  if {$near_over + $far_over == 0} {
    continue
  }
  lappend slew_nets [get_full_name $net]
  unset_dont_touch $net
  incr split_nets
  split_row_pair $net $far
  if {$near_over > 0} {
    split_row_pair $net $near
    incr near_splits
  }
}
puts "eco: $split_nets spine row nets split for slew at their far pair, $near_splits at their near pair too, [llength $slew_cells] repeaters, $alone_splits of them for one pin"

# PORT BUFFERS
# Setup repair may take out the buffer between an input port and its logic
# (core_req_valid[2] lost its own at the clock stage of commit b264755), and
# every port that switches keeps one, so such a port gets a buffer again.
set port_cells {}
set port_nets {}
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set bare 0
  foreach load $loads {
    if {![get_property [get_cells -of_objects $load] is_buffer]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set x [expr {[$box xMin] == [[$block getDieArea] xMin] ? [$box xMax] / double($dbu) + 1.0 : [$box xMin] / double($dbu) - 1.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend port_nets [get_full_name $net]
  set cell [insert_buffer -buffer_cell $eco_port_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name eco_port -net_name eco_port]
  lappend port_cells [get_full_name $cell]
  lappend port_nets [get_full_name [get_nets -of_objects [lindex $loads 0]]]
}
puts "eco: [llength $port_cells] input ports given their buffer again"

# CHANGED NETS
# Every net on a touched end's chain, the first also where its cells were
# all taken back, since the insertion took off its wires.
set eco_cells {}
set changed_nets {}
set block [ord::get_db_block]
set short 0
dict for {name state} $end_state {
  set pin [dict get $state pin]
  if {[pin_slack $pin min $eco_scenes] < $eco_hold_target} {
    incr short
  }
  set eco_cells [concat $eco_cells [dict get $state chain]]
  lappend changed_nets [get_full_name [get_nets -of_objects $pin]]
  foreach cell [dict get $state chain] {
    set input [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == input"] 0]
    lappend changed_nets [get_full_name [get_nets -of_objects $input]]
  }
}
puts "eco: [llength $eco_cells] delay cells on [dict size $end_state] ends, $short short of the target, $skipped left for setup"
set eco_cells [concat $eco_cells $upstream_cells $slew_cells $port_cells]
set changed_nets [lsort -unique [concat $changed_nets $upstream_nets $slew_nets $port_nets $stack_nets]]
scene_summary placed

# LEGALIZE NEW CELLS
# Every other cell is locked, so that only the delay cells move.
set new_cells [dict create]
foreach cell $eco_cells {
  dict set new_cells $cell 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTE
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report [file join $build_dir 6_eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}[layout_hook route_options]


# ROUTER VIOLATIONS
# A report that is not empty but names no violation is taken as unread,
# never as clean.
proc router_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "eco: no violation could be read from $report"
  }
  return $count
}

set violations [router_violations $drc_report]
puts "eco: $violations router violations"
if {$violations > 0} {
  error "eco: the route has $violations violations, see $drc_report"
}

# ANTENNAS
set antenna_nets [check_antennas -report_file [file join $build_dir 6_eco_antenna.rpt]]
puts "eco: $antenna_nets nets over the antenna ratio"

stage_save 6_eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef [file join $build_dir 6_eco.spef]
read_spef [file join $build_dir 6_eco.spef]
scene_summary routed

# PARTITION PIN SLEW
# Every partition input that the views limit, on extracted wires, against
# its limit and against its flag. A report for reading; sign-off judges.
set over_limit 0
set over_flag 0
set worst_ratio 0.0
set worst_pin ""
foreach load [get_pins -of_objects [get_cells u_part_*] -filter "direction == input"] {
  set name [get_property $load lib_pin_name]
  if {![dict exists $pin_slew_limits $name]} {
    continue
  }
  set ratio [expr {[get_property $load slew_max] / [dict get $pin_slew_limits $name]}]
  if {$ratio > 1.0} {
    incr over_limit
  }
  if {$ratio > $eco_slew_share} {
    incr over_flag
  }
  if {$ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst_pin [get_full_name $load]
  }
}
puts [format "eco: routed partition pins over their slew limit %d, over their flag %d, worst %s at %.3f of its limit" \
  $over_limit $over_flag $worst_pin $worst_ratio]

# TOUCHED ENDS
# Hold and setup of every touched end, before and after, on extracted wires.
set report [open [file join $build_dir 6_eco.rpt] w]
puts $report [format "%-60s %6s %9s %9s %9s %9s" end cells "hold_bef" "hold_aft" "setup_bef" "setup_aft"]
set setup_short 0
dict for {name state} $end_state {
  set pin [dict get $state pin]
  set hold [pin_slack $pin min $eco_scenes]
  set setup [pin_slack $pin max $setup_scenes]
  if {$setup < 0} {
    incr setup_short
  }
  puts $report [format "%-60s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength [dict get $state chain]] \
    [dict get $state hold_before] $hold [dict get $state setup_before] $setup]
}
close $report
puts "eco: $setup_short touched ends miss setup on extracted wires"

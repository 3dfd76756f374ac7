source flow/scratchpad/setup.tcl
source flow/common/tech_files.tcl
set check_corner $::env(LIBERTY_CORNER)

# LOAD
# As the view was written: the same corner alone, the partitions as their
# views, and the view's own SDC, which has no driving cells.
set view_sdc [file join $build_dir views scratchpad_$check_corner.sdc]
foreach file [list [file join $build_dir 6_final.odb] [file join $build_dir 6_final.spef] $view_sdc \
  [file join $abstract_dir bank_pair_$check_corner.lib]] {
  if {![file exists $file]} {
    puts "FAIL $file: missing file"
    exit 1
  }
}
read_db [file join $build_dir 6_final.odb]
set tech_stage_corners [list $check_corner]
source flow/common/tech.tcl
read_liberty [file join $abstract_dir bank_pair_$check_corner.lib]
unset SCAN_EN_FREE
set ::clock_tree_built 1
read_sdc $view_sdc
source flow/common/tech_design.tcl
set_propagated_clock [all_clocks]
read_spef [file join $build_dir 6_final.spef]

# PORTS
# A few of each port group: valid, the lowest address bit, the highest data
# bit and the lowest tag bit in, ready, valid, data and tag out.
set inputs {}
set outputs {}
for {set core 0} {$core < 8} {incr core} {
  lappend inputs core_req_valid\[$core\] core_req_addr\[[expr {13 * $core}]\] \
    core_req_data\[[expr {128 * $core + 127}]\] core_req_tag\[[expr {6 * $core}]\]
  lappend outputs core_req_ready\[$core\] core_rsp_valid\[$core\] \
    core_rsp_data\[[expr {64 * $core + 63}]\] core_rsp_tag\[[expr {6 * $core}]\]
}
lappend inputs dma_req_valid dma_req_addr\[0\] dma_req_data\[127\] dma_req_tag\[0\] \
  sched_alloc_ready sched_free_valid sched_free_slot\[0\] ring_in_valid ring_in_data\[31\]
lappend outputs dma_req_ready dma_rsp_valid dma_rsp_data\[63\] dma_rsp_tag\[0\] \
  sched_alloc_valid sched_alloc_slot\[0\] sched_free_ready ring_out_valid ring_out_data\[31\]

set figures [open $::env(LIBERTY_FIGURES) w]
puts $figures "# kind port edge clock ps"

# The worst path of one kind, or an error where the port has none.
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no path $args"
  }
  return [lindex $paths 0]
}

# MINIMUM PERIOD
# The period less the worst setup slack of a clock's paths inside the block,
# with its uncertainty, as the view gives it. Paths from or to a port are
# passed over: their budgets are the cluster's.
set launch_pins [concat [all_registers -clock_pins] [get_pins {u_part_*/clk u_part_*/ring_clk}]]
foreach clock [all_clocks] {
  set internal {}
  foreach path [find_timing_paths -from $launch_pins -to $clock -path_delay max \
    -group_path_count 500 -endpoint_path_count 1] {
    if {[get_property $path startpoint_clock] eq $clock
        && [string first / [get_full_name [get_property $path endpoint]]] >= 0} {
      set internal $path
      break
    }
  }
  if {$internal eq ""} {
    error "no path inside the block on [get_name $clock]"
  }
  puts $figures [format "period %s rise %s %.2f" [get_name $clock] [get_name $clock] \
    [expr {[get_property $clock period] - [get_property $internal slack]}]]
}

# INPUT CHECKS
# With the clock at the pin as time zero: setup is the latest data arrival
# at the pin that meets the capture, less the period, and hold the earliest
# that meets the hold check. The view's checks carry the derates but no
# clock uncertainty, which the cluster's own constraints add.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach name $inputs {
  set port [get_ports $name]
  foreach edge {rise fall} {
    set path [worst_path -from $port -${edge}_from $port -path_delay max]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set period [get_property [get_property $path endpoint_clock] period]
    set clock [get_name [get_property $path endpoint_clock]]
    puts $figures [format "setup %s %s %s %.2f" $name $edge $clock \
      [expr {$period - [get_property $path slack] - $start}]]

    set path [worst_path -from $port -${edge}_from $port -path_delay min]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    puts $figures [format "hold %s %s %s %.2f" $name $edge $clock \
      [expr {$start - [get_property $path slack]}]]
  }
}

# CLOCK TO OUTPUT
# From the clocks alone: rst_n also reaches the ready outputs, by its own
# bound, and the view has no arc for that. The view's delays carry no
# derate, since the cluster derates them as it does every cell, so they are
# compared without, and the derated figures are kept beside them.
proc output_arrivals {names derates} {
  foreach name $names {
    set port [get_ports $name]
    foreach edge {rise fall} {
      foreach {kind side} {late max early min} {
        set path [worst_path -from [all_clocks] -to $port -${edge}_to $port -path_delay $side]
        set clock [get_name [get_property $path startpoint_clock]]
        puts $::figures [format "output_%s_%s %s %s %s %.2f" $kind $derates $name $edge $clock \
          [get_property $path arrival]]
      }
    }
  }
}
output_arrivals $outputs derated

# INSERTION DELAY
# Earliest and latest arrival at the clock's sinks as the timer reports it,
# with the partitions' own tree delay added at their clock pins or not, and
# with the derates or without them.
proc clock_latency {clock options} {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 2 {*}$options]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {[regexp {^ *([-0-9.]+) +([-0-9.]+) latency$} $line -> early late]} {
      lappend found $edge $early $late
    }
  }
  if {[llength $found] != 6} {
    error "unread clock latency report for $clock: $text"
  }
  return $found
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach derates {derated underated} {
  if {$derates eq "underated"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    output_arrivals $outputs underated
  }
  foreach {sinks options} {pins {} internal -include_internal_latency} {
    foreach clock $clocks {
      foreach {edge early late} [clock_latency $clock $options] {
        puts $figures [format "insertion_min_%s_%s %s %s %s %.2f" $sinks $derates $clock $edge $clock $early]
        puts $figures [format "insertion_max_%s_%s %s %s %s %.2f" $sinks $derates $clock $edge $clock $late]
      }
    }
  }
}
puts $figures "# end"
close $figures
puts "liberty check: $check_corner figures of [llength $inputs] inputs, [llength $outputs] outputs and [llength $clocks] clocks written"

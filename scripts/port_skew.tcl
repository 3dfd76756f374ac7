# Clock arrival at every top register that captures from or launches to a
# data port, against the mean of its clock, at one corner. FLAT_REPORT names
# the report; see flat_load.tcl for the inputs.
source scripts/flat_load.tcl

# The larger of 5% of the period and 30 ps, the kit's limit for port registers.
set share 0.05
set floor_ps 30.0

set data_inputs [get_ports -filter "direction == input" {core_* dma_* sched_* ring_in_*}]
set data_outputs [get_ports -filter "direction == output" {core_* dma_* sched_* ring_out_*}]
set pins {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  lappend pins $pin
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  lappend pins $pin
}

# PORT REGISTERS BY CLOCK
set arrivals [dict create]
foreach pin $pins {
  if {[get_property $pin direction] ne "input" && ![get_property $pin is_clock]} continue
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pin] != 1} continue
  set name [get_full_name $cell]
  foreach clock [get_property $clock_pin clocks] {
    set vertex [lindex [$clock_pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    dict set arrivals [get_name $clock] $name [expr {[$path arrival] * 1e12}]
  }
}
if {[dict size $arrivals] == 0} {
  puts "FAIL port skew at $flat_corner: no register on a data port"
  exit 1
}

set report [open $::env(FLAT_REPORT) w]
set failed 0
dict for {clock registers} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($share * $period, $floor_ps)}]
  set values [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst_name ""
  set worst 0.0
  dict for {name arrival} $registers {
    puts $report [format "%s %s %.1f" $clock $name $arrival]
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_name $name
    }
  }
  set line [format "port skew %s %s: %d registers, insertion mean %.1f ps, max %.1f ps, min %.1f ps, worst %+.1f ps at %s, limit %.1f ps" \
    $flat_corner $clock [llength $values] $mean [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] \
    $worst $worst_name $limit]
  puts $line
  puts $report $line
  if {abs($worst) > $limit} {
    set failed 1
  }
}
close $report
if {$failed} {
  puts "FAIL port skew at $flat_corner"
  exit 1
}
puts "PASS port skew at $flat_corner"

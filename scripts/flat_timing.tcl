source scripts/flat_load.tcl

set report_name $::env(FLAT_REPORT)
set failures {}

# PARASITIC ANNOTATION
# The timer counts every driver whose net has no parasitics. A net whose
# only pin is its driver (a full adder's unused CON, a tie cell or buffer
# left without loads) has no wire, so the extraction rightly leaves it out.
# Such drivers are listed, and every other one fails the check.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set counts [dict create]
set drivers [dict create unannotated {} partially {}]
set kind ""
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set kind [lindex $kind 0]
    dict set counts $kind $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    dict lappend drivers $kind $pin_name
  } else {
    lappend failures "unparsed annotation line: $line"
  }
}
foreach kind {unannotated partially} {
  if {![dict exists $counts $kind]} {
    lappend failures "no count of $kind drivers in the annotation report"
  } elseif {[dict get $counts $kind] != [llength [dict get $drivers $kind]]} {
    lappend failures "annotation report counts [dict get $counts $kind] $kind drivers and lists [llength [dict get $drivers $kind]]"
  }
}

proc driver_net {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    error "flat timing: driver $name of the annotation report not found"
  }
  return [get_nets -quiet -of_objects $pin]
}

set loaded {}
set dangling {}
foreach pin_name [dict get $drivers unannotated] {
  set net [driver_net $pin_name]
  if {$net eq ""} {
    lappend dangling "$pin_name (on no net)"
    continue
  }
  set iterator [$net connected_pin_iterator]
  set pin_count 0
  while {[$iterator has_next]} {
    $iterator next
    incr pin_count
  }
  $iterator finish
  if {$pin_count > 1} {
    lappend loaded "$pin_name [get_full_name $net]"
  } else {
    lappend dangling "$pin_name [get_full_name $net]"
  }
}
set partial {}
foreach pin_name [dict get $drivers partially] {
  lappend partial "$pin_name [get_full_name [driver_net $pin_name]]"
}

set report [open $report_name w]
foreach {title drivers_of_kind} [list "unannotated drivers on loaded nets" $loaded \
    "partially annotated drivers" $partial "drivers without a load, left out of the extraction" $dangling] {
  puts $report "$title: [llength $drivers_of_kind]"
  foreach line $drivers_of_kind {
    puts $report "  $line"
  }
}
puts $report ""
close $report

puts [format "flat timing %s unannotated_loaded_drivers %d" $flat_corner [llength $loaded]]
puts [format "flat timing %s partially_annotated_drivers %d" $flat_corner [llength $partial]]
puts [format "flat timing %s unloaded_drivers %d" $flat_corner [llength $dangling]]
if {[llength $loaded] + [llength $partial] > 0} {
  lappend failures "[expr {[llength $loaded] + [llength $partial]}] loaded drivers without full parasitics"
}

# SLACK
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 >> $report_name
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report_name

set results [dict create \
  setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]
dict for {name value} $results {
  puts [format "flat timing %s %s %.1f" $flat_corner $name $value]
}
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  puts [format "flat timing %s %s_worst_path %s -> %s" $flat_corner $check \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {[dict get $results setup_wns_ps] < 0 || [dict get $results hold_wns_ps] < 0} {
  lappend failures "negative slack (paths in $report_name)"
}

# NETS ON PARTITION PINS
# Such a net has a top part in the top's SPEF and a partition part in the
# partition's, and the timer counts its driver as annotated when either part
# is there. Every load must therefore be joined to its driver by resistors,
# which shows as a nonzero Elmore delay once the delays are computed.
set crossing_pins 0
set unjoined {}
set seen [dict create]
foreach partition $partitions {
  foreach boundary_pin [get_pins $partition/*] {
    set iterator [[get_nets -of_objects $boundary_pin] connected_pin_iterator]
    set sources {}
    set sinks {}
    while {[$iterator has_next]} {
      set pin [$iterator next]
      set is_port [expr {[llength [get_ports -quiet [get_full_name $pin]]] == 1}]
      set direction [get_property $pin direction]
      if {($direction eq "output") != $is_port} {
        lappend sources $pin
      } else {
        lappend sinks $pin
      }
    }
    $iterator finish
    foreach source $sources {
      if {[dict exists $seen [get_full_name $source]]} continue
      dict set seen [get_full_name $source] 1
      foreach sink $sinks {
        incr crossing_pins
        if {[sta::find_elmore $source $sink rise max] <= 0.0} {
          lappend unjoined "[get_full_name $source] -> [get_full_name $sink]"
        }
      }
    }
  }
}
puts [format "flat timing %s partition_pin_loads %d unjoined %d" $flat_corner $crossing_pins [llength $unjoined]]
set report [open $report_name a]
puts $report "loads on partition pin nets not joined to their driver: [llength $unjoined] of $crossing_pins"
foreach line $unjoined {
  puts $report "  $line"
}
close $report
if {$crossing_pins == 0} {
  lappend failures "no net on a partition pin was found"
}
if {[llength $unjoined] > 0} {
  lappend failures "[llength $unjoined] loads on partition pin nets without parasitics to their driver"
}

# VERDICT
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL flat timing at $flat_corner: $failure"
  }
  exit 1
}
puts "PASS flat timing at $flat_corner"

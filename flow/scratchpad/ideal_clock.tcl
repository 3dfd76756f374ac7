# IDEAL CLOCK AT THE PARTITIONS
# Until the tree is built, each partition's clock pin is timed as the tree
# will clock it: ahead of the top's registers by the partition's own
# insertion delay, so that its registers line up with the top's. The delay is
# the rising max_clock_tree_path of clk in the slow view, at a clock slew of
# 40 ps.
set partition_clock_slew 40
set view [open [file join $abstract_dir bank_pair_SS.lib] r]
set text [read $view]
close $view
if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> slews]} {
  error "ideal clock: no slew index in the partition's slow view"
}
set clock_pin [string first {pin("clk")} $text]
set tree_path [string first {max_clock_tree_path} $text $clock_pin]
if {$clock_pin < 0 || $tree_path < 0 || ![regexp -start $tree_path {values\("([^"]*)"\)} $text -> delays]} {
  error "ideal clock: no max_clock_tree_path on clk in the partition's slow view"
}
set index [lsearch -real [split $slews ,] $partition_clock_slew]
set partition_insertion [lindex [split $delays ,] $index]
# Some timers already put an ideal clock's macro pin ahead by the view's own
# clock tree paths, the longest for launch and the shortest for capture. That
# offset is read back from one partition's paths, and the pins get only what
# is left, so that both edges reach them exactly the insertion delay early.
proc ideal_clock_offset {paths line} {
  set file [file join $::build_dir ideal_clock_paths.rpt]
  report_checks {*}$paths -path_delay max -format full_clock_expanded -digits 3 > $file
  set report [open $file r]
  set offsets [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(ideal\)} [read $report]]
  close $report
  file delete $file
  if {[llength $offsets] < 2 * $line} {
    error "ideal clock: no ideal clock arrival at the partition's clock pin"
  }
  return [lindex $offsets [expr {2 * $line - 1}]]
}

if {![info exists ::clock_tree_built]} {
  set partition [lindex [get_cells u_part_*] 0]
  set launch_offset [ideal_clock_offset [list -from [get_pins [get_full_name $partition]/clk]] 1]
  set capture_offset [ideal_clock_offset [list -to [get_pins [get_full_name $partition]/req_data*]] 2]
  set_clock_latency -max [expr {-$partition_insertion - $launch_offset}] [get_pins u_part_*/clk]
  set_clock_latency -min [expr {-$partition_insertion - $capture_offset}] [get_pins u_part_*/clk]
  puts [format "ideal clock: partition clock pins at -%.1f ps (timer's own offset %.1f and %.1f ps)" \
    $partition_insertion $launch_offset $capture_offset]
}

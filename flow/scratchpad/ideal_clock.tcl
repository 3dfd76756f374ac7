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
if {![info exists ::clock_tree_built]} {
  set_clock_latency [expr {-$partition_insertion}] [get_pins u_part_*/clk]
  puts [format "ideal clock: partition clock pins at -%.1f ps" $partition_insertion]
}

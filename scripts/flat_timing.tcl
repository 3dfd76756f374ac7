# Setup and hold of scratchpad and its eight partitions timed flat at one
# corner. FLAT_REPORT names the report; see flat_load.tcl for the inputs.
source scripts/flat_load.tcl

set report $::env(FLAT_REPORT)
report_parasitic_annotation > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report

set results [dict create \
  setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]
set failed 0
dict for {name value} $results {
  puts [format "flat timing %s %s %.1f" $flat_corner $name $value]
  if {$value < 0} {
    set failed 1
  }
}
if {$failed} {
  puts "FAIL flat timing at $flat_corner: negative slack (paths in $report)"
  exit 1
}
puts "PASS flat timing at $flat_corner"

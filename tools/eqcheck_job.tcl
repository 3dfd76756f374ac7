# tclsh tools/eqcheck_job.tcl JOB rtl STAGES LIBERTY..
# tclsh tools/eqcheck_job.tcl JOB netlist LIBERTY..
# rtl: the RTL reference (in/ref.v) against a layout netlist (in/placed.v),
# guided by the synthesis stages. netlist: the placed netlist (in/golden.v)
# against a later stage's (in/candidate.v), register by register.
set job [lindex $argv 0]
set kind [lindex $argv 1]
if {$kind eq "rtl"} {
  set stages [lindex $argv 2]
  set libs [lrange $argv 3 end]
} else {
  set libs [lrange $argv 2 end]
}

set quoted [lmap lib $libs {format '%s' $lib}]
set out [open $job w]
puts $out "input_paths:"
if {$kind eq "rtl"} {
  puts $out "  - \['in/ref.v', 'in/ref.v.boxes'\]"
  puts $out "  - \['in/placed.v', 'in/ref.v.boxes'\]"
} else {
  puts $out "  - \['in/golden.v'\]"
  puts $out "  - \['in/candidate.v'\]"
}
puts $out "verilog_design1_top: 'bank_pair'"
puts $out "verilog_design2_top: 'bank_pair'"
puts $out "liberty_files: \[[join $quoted {, }]\]"
if {$kind eq "rtl"} {
  puts $out "mode: replace"
  puts $out "golden_x: free"
  puts $out "coarse_cells: true"
  puts $out "hints: \['$stages'\]"
} else {
  # Clock tree synthesis copies clock gates, and repair resizes and rebuffers,
  # but every register keeps its name.
  puts $out "mode: strict"
  puts $out "cloned_gates: allow"
  puts $out "clock_gates: as_enables"
}
puts $out "clock: \['clk', 'ring_clk'\]"
puts $out "control_rule: off"
puts $out "constants: {scan_en: 0}"
puts $out "threads: 4"
puts $out "budget_wall_s: 1800"
puts $out "report_json: report.json"
puts $out "log_file: run.log"
close $out

# tclsh tools/eqcheck_job.tcl JOB STAGES LIBERTY..
lassign $argv job stages
set libs [lrange $argv 2 end]

set quoted [lmap lib $libs {format '%s' $lib}]
set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $out "  - \['in/placed.v', 'in/ref.v.boxes'\]"
puts $out "verilog_design1_top: 'bank_pair'"
puts $out "verilog_design2_top: 'bank_pair'"
puts $out "liberty_files: \[[join $quoted {, }]\]"
puts $out "mode: replace"
puts $out "golden_x: free"
puts $out "coarse_cells: true"
puts $out "clock: \['clk', 'ring_clk'\]"
puts $out "control_rule: off"
puts $out "constants: {scan_en: 0}"
puts $out "hints: \['$stages'\]"
puts $out "threads: 4"
puts $out "budget_wall_s: 1800"
puts $out "report_json: report.json"
puts $out "log_file: run.log"
close $out

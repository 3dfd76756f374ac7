set_units -time ps -capacitance fF

# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "bank_pair.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 35 [get_clocks clk]
  set_clock_uncertainty -hold 10 [get_clocks clk]
  set_clock_uncertainty -setup 300 [get_clocks ring_clk]
  set_clock_uncertainty -hold 10 [get_clocks ring_clk]
} else {
  # In shift mode the top's test clock mux drives ring_clk from clk, so both
  # ports carry the one shift clock.
  create_clock -name clk -period 5000 [get_ports {clk ring_clk}]
  set_clock_uncertainty -setup 35 [get_clocks clk]
  set_clock_uncertainty -hold 10 [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get 10% either way and its
# setup and hold checks 10% more.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# CASE ANALYSIS
# The layout flow sets SCAN_EN_FREE, which leaves scan_en open in func mode, so
# that the shift paths get hold repair too.
set scan_en_free [expr {[info exists ::SCAN_EN_FREE] || [info exists ::env(SCAN_EN_FREE)]}]
if {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_en_free} {
  # Functional mode: scan is off.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# SPINE AND RESPONSE PORTS ON CLK
# Budgets come from the top's spine stage (port register, then up to 650 um
# of repeated wire to the queue entry) and its response stage (bank output
# register to the landing buffer at the top).
set clk_ref [at_mean_arrival clk]
set spine_fields [get_ports {req_op* req_row* req_bank* req_be* req_data* req_tag*}]
set spine_valid [get_ports {req_valid*}]
set top_registers [get_ports {rst_n rsp_credit*}]
set response_ports [get_ports {rsp_valid* rsp_port* rsp_data* rsp_tag*}]
set credit_return [get_ports {req_credit*}]

if {$mode eq "func"} {
  set_input_delay {*}$clk_ref -max 450 $spine_fields
  set_input_delay {*}$clk_ref -max 600 $spine_valid
  set_input_delay {*}$clk_ref -max 500 $top_registers
  set_output_delay {*}$clk_ref -max 500 $response_ports
  set_output_delay {*}$clk_ref -max 650 $credit_return
} else {
  set_input_delay {*}$clk_ref -max 2000 [concat $spine_fields $spine_valid $top_registers]
  set_output_delay {*}$clk_ref -max 2000 [concat $response_ports $credit_return]
}
set_input_delay {*}$clk_ref -min 30 [concat $spine_fields $spine_valid $top_registers]
set_output_delay {*}$clk_ref -min 0 [concat $response_ports $credit_return]

# SCAN PORTS ON CLK
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
if {$mode eq "func"} {
  set_input_delay {*}$clk_ref -max 450 $scan_inputs
  set_output_delay {*}$clk_ref -max 450 $scan_outputs
} else {
  set_input_delay {*}$clk_ref -max 2000 $scan_inputs
  set_output_delay {*}$clk_ref -max 2000 $scan_outputs
}
set_input_delay {*}$clk_ref -min 30 $scan_inputs
set_output_delay {*}$clk_ref -min 0 $scan_outputs

if {$mode eq "func" && $scan_en_free} {
  # Layout flow only: scan_en is static in func mode and is timed at the
  # shift period in shift mode, so its setup at 1111 ps would spend repair on
  # a path that no sign-off mode has. Its hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

# RING PORTS ON RING_CLK
# Each node's frame register drives the next partition's node over the top's
# channels, so 2 ns of the ring period are left to that wire. The ring reset
# comes from a top register like rst_n and gets the same budget, which also
# keeps it inside the bound of its crossing into clk.
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
if {$mode eq "func"} {
  set ring_ref [at_mean_arrival ring_clk]
  set_input_delay {*}$ring_ref -max 4000 $ring_inputs
  set_input_delay {*}$ring_ref -max 450 [get_ports ring_rst_n]
  set_output_delay {*}$ring_ref -max 4000 $ring_outputs
} else {
  set ring_ref $clk_ref
  set_input_delay {*}$ring_ref -max 2000 [concat $ring_inputs [get_ports ring_rst_n]]
  set_output_delay {*}$ring_ref -max 2000 $ring_outputs
}
set_input_delay {*}$ring_ref -min 30 [concat $ring_inputs [get_ports ring_rst_n]]
set_output_delay {*}$ring_ref -min 0 $ring_outputs

# CROSSINGS BETWEEN CLK AND RING_CLK
# The two clocks are asynchronous. Every crossing enters a two-flop
# synchronizer, or is data that a four-phase handshake holds stable until two
# receiving cycles after its request. A bound of one clk period keeps the wire
# and skew of each crossing well inside that window.
if {$mode eq "func"} {
  # Control to clk: CTRL handshake, its held data and the ring reset view.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

  # Hold does not apply: the synchronizers take any arrival.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

  # Status to ring_clk: snapshot handshake, held status and the clk reset view.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

  # Hold does not apply: held status is stable when it is sampled.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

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
  error "scratchpad.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 5000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# In shift the test clock mux puts the ring registers on clk, and ring_clk
# reaches nothing but the mux's deselected input.
if {$mode ne "shift"} {
  set ring_period 10000
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
  set_clock_uncertainty -setup 300 [get_clocks ring_clk]
  set_clock_uncertainty -hold 10 [get_clocks ring_clk]
}

# CASE ANALYSIS
# test_mode selects the ring clock at the test clock mux: ring_clk in func,
# clk in shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Case analysis alone still leaves clk on the ring registers as a second
# clock, so the mux's clk arc is disabled outright where ring_clk runs.
if {$mode ne "shift"} {
  set ring_clock_mux u_ring_clock_mux.u_mux
  set_disable_timing -from A1 -to Y [get_cells $ring_clock_mux]
}

# The layout flow sets SCAN_EN_FREE, which leaves scan_en open in func, so
# that the shift paths get hold repair too.
set scan_en_free [expr {[info exists ::SCAN_EN_FREE] || [info exists ::env(SCAN_EN_FREE)]}]
if {$mode eq "shift"} {
  # Shift: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_en_free} {
  # Func: scan is off.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set data_inputs [get_ports -filter "direction == input" {core_* dma_* sched_* ring_in_* scan_* test_mode part_scan_in*}]
set data_outputs [get_ports -filter "direction == output" {core_* dma_* sched_* ring_out_* scan_out* part_scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5.0 $data_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

if {$mode eq "shift"} {
  # Nothing functional passes in shift: every port gets 40% of the shift
  # period. ring_clk reaches only the mux's deselected input.
  set shift_budget [expr {0.4 * $clk_period}]
  set shift_inputs [concat $data_inputs [get_ports ring_clk]]
  set_input_delay {*}$at_clk -max $shift_budget $shift_inputs
  set_input_delay {*}$at_clk -min 0 $shift_inputs
  set_output_delay {*}$at_clk -max $shift_budget $data_outputs
  set_output_delay {*}$at_clk -min 0 $data_outputs
} else {
  # Core ports
  set core_inputs [get_ports -filter "direction == input" core_*]
  set core_outputs [get_ports -filter "direction == output" core_*]
  set_input_delay {*}$at_clk -max 445 $core_inputs
  set_input_delay {*}$at_clk -min 0 $core_inputs
  set_output_delay {*}$at_clk -max 445 $core_outputs
  set_output_delay {*}$at_clk -min 0 $core_outputs

  # Packet DMA port
  set dma_inputs [get_ports -filter "direction == input" dma_*]
  set dma_outputs [get_ports -filter "direction == output" dma_*]
  set_input_delay {*}$at_clk -max 555 $dma_inputs
  set_input_delay {*}$at_clk -min 0 $dma_inputs
  set_output_delay {*}$at_clk -max 555 $dma_outputs
  set_output_delay {*}$at_clk -min 0 $dma_outputs

  # Scheduler port
  set sched_inputs [get_ports -filter "direction == input" sched_*]
  set sched_outputs [get_ports -filter "direction == output" sched_*]
  set_input_delay {*}$at_clk -max 500 $sched_inputs
  set_input_delay {*}$at_clk -min 0 $sched_inputs
  set_output_delay {*}$at_clk -max 500 $sched_outputs
  set_output_delay {*}$at_clk -min 0 $sched_outputs

  # Control ring
  set at_ring_clk [at_mean_arrival ring_clk]
  set_input_delay {*}$at_ring_clk -max 5000 [get_ports ring_in_*]
  set_input_delay {*}$at_ring_clk -min 0 [get_ports ring_in_*]
  set_output_delay {*}$at_ring_clk -max 5000 [get_ports ring_out_*]
  set_output_delay {*}$at_ring_clk -min 0 [get_ports ring_out_*]

  # Test ports
  # The chains are idle in func, and scan_en and test_mode are held by case
  # analysis, so these are static and get 10% of the period only to keep
  # every port timed. At 40% the partitions' scan inputs, whose first flop
  # may sit deep inside the partition, left too little for the top's wire.
  # The top's last chain holds the ring registers alone, so its ports go with
  # ring_clk. Each partition's first chain (part_scan_in[4p]) starts at its
  # ring node's registers, which its timing view clocks by ring_clk in func,
  # so those inputs go with ring_clk too. Timed on clk, they met ring_clk only
  # through the clk to ring_clk bound, with the clk tree's latency in their
  # delay (-87 ps at SS in the top's second sign-off), and the layout flow,
  # to which that crossing has no hold check, left their shift-mode hold
  # unrepaired (-25.5 ps at TT there).
  set ring_chain_inputs {}
  set part_scan_inputs {}
  foreach port [get_ports part_scan_in*] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    if {$bit % 4 == 0} {
      lappend ring_chain_inputs $port
    } else {
      lappend part_scan_inputs $port
    }
  }
  set test_budget [expr {0.1 * $clk_period}]
  set test_inputs [concat [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] $part_scan_inputs]
  set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] part_scan_out*}]
  set_input_delay {*}$at_clk -max $test_budget $test_inputs
  set_input_delay {*}$at_clk -min 0 $test_inputs
  set_output_delay {*}$at_clk -max $test_budget $test_outputs
  set_output_delay {*}$at_clk -min 0 $test_outputs

  set ring_test_budget [expr {0.4 * $ring_period}]
  set ring_test_inputs [concat [get_ports {scan_in[7]}] $ring_chain_inputs]
  set_input_delay {*}$at_ring_clk -max $ring_test_budget $ring_test_inputs
  set_input_delay {*}$at_ring_clk -min 0 $ring_test_inputs
  set_output_delay {*}$at_ring_clk -max $ring_test_budget [get_ports {scan_out[7]}]
  set_output_delay {*}$at_ring_clk -min 0 [get_ports {scan_out[7]}]
}

if {$mode eq "func" && $scan_en_free} {
  # Layout flow only: scan_en is static in func and timed at the shift period
  # in shift, so its setup at 1111 ps would spend repair on a path that no
  # sign-off mode has. Its hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only. At the top it is inside the partitions'
# timing views, so this matches only when the SRAMs are timed flat.
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
  set_timing_derate -late -cell_check 1.10 $typical_only
}

# RESETS
# The reset pins belong to no clock. An input delay without a clock starts
# their paths at the pin's own edge.
set_input_delay 0 [get_ports {rst_n ring_rst_n}]

# The timer passes over set and clear arcs unless told. They carry the
# synchronizers' asynchronous assertion to ready and sched_alloc_valid.
set sta_preset_clear_arcs_enabled 1

# rst_n is asserted asynchronously at the pin: it sets the synchronizer's
# first flop, clears the second, and through the second flop's clear forces
# every ready and sched_alloc_valid low. The bound covers the clear pins and
# those outputs (less their output delay) within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Release is sampled by the two-flop synchronizer, so the pin has no hold
# relation to clk.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to the ring clock as rst_n is to clk. It reaches
# only its own synchronizer, bounded by one period of the ring registers' clock.
if {$mode eq "shift"} {
  set ring_reset_bound $clk_period
} else {
  set ring_reset_bound $ring_period
}
set_max_delay $ring_reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# Sampled by its synchronizer; no hold relation to the ring clock.
set_false_path -hold -from [get_ports ring_rst_n]

# RING NODE CROSSINGS
# The top's ring node passes CTRL writes to clk and status snapshots back with
# 4-phase handshakes. Request, acknowledge and each side's reset view enter the
# other domain through the first flop of a two-flop synchronizer, and the held
# data (write_data, status_hold) is captured only after the request has passed
# that synchronizer. Each path is bounded by one clk period with the clock
# latencies left out, so that data settles before its request is seen.
if {$mode ne "shift"} {
  set ring_node u_ring_node
  set clk_side_sync [get_cells "$ring_node.u_ring_rst_sync.stage1* $ring_node.u_write_req_sync.stage1* $ring_node.u_status_ack_sync.stage1*"]
  set ring_side_sync [get_cells "$ring_node.u_clk_rst_sync.stage1* $ring_node.u_write_ack_sync.stage1* $ring_node.u_status_req_sync.stage1*"]
  set clk_side_data [get_cells "$ring_node.count_enable* $ring_node.clear_pulse*"]
  set ring_side_data [get_cells "$ring_node.snapshot*"]

  # Ring to clk: synchronized request, acknowledge and reset view, and the held CTRL value.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [concat $clk_side_sync $clk_side_data]
  # No hold relation across asynchronous clocks; the handshake holds the data.
  set_false_path -hold -from [get_clocks ring_clk] -to [concat $clk_side_sync $clk_side_data]

  # Clk to ring: synchronized request, acknowledge and reset view, and the held status snapshot.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [concat $ring_side_sync $ring_side_data]
  # No hold relation across asynchronous clocks; the handshake holds the data.
  set_false_path -hold -from [get_clocks clk] -to [concat $ring_side_sync $ring_side_data]
}

# PARTITION RESET CROSSINGS
# Each partition's ring node takes the registered clk reset into ring_clk and
# the registered ring reset into clk through its own synchronizers, so its
# timing view checks rst_n against ring_clk and ring_rst_n against clk. The
# top's own crossings are named above; every other path between the two
# clocks ends at these partition pins, and gets the same bound.
if {$mode ne "shift"} {
  # Clk to ring: the clk reset copy into each partition's ring-side synchronizer.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # No hold relation across asynchronous clocks; the synchronizer takes any arrival.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

  # Ring to clk: the ring reset copy into each partition's clk-side synchronizer.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # No hold relation across asynchronous clocks; the synchronizer takes any arrival.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

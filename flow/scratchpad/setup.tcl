# DESIGN
set design scratchpad
set build_dir [file normalize build/scratchpad]
set netlist [file join $build_dir synth.v]
set sdc_file constraints/scratchpad.sdc

# The partition is read as the abstract and timing views of its routed
# layout, and synthesis takes a black box with the abstract's ports.
set abstract_dir [file normalize build/bank_pair/views]
set partition_box [file join $build_dir bank_pair_box.v]

# A trial layout can run beside the main one in a folder of its own, with
# the netlist and abstract of the main folder.
if {[info exists ::env(TOP_TRIAL_DIR)]} {
  set build_dir [file normalize $::env(TOP_TRIAL_DIR)]
}
file mkdir $build_dir

# Layout times func mode with scan_en left free, so shift paths get hold repair.
set SCAN_EN_FREE 1

# FLOORPLAN
set channel_limit 12.0        ;# between columns and between rows
set west_strip_min 80.0       ;# vertical tracks for the spine and the response merge
set east_strip_min 8.0
set east_strip_max 16.0
set edge_margin_min 4.32      ;# cell rows north and south of the partitions
set core_margin 1.08
set tap_distance 25

# SCAN
set scan_chains 8
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out

# ROUTING
set route_time_limit 2700      ;# seconds of detailed routing
# M1 carries only cell pins and rails.
set signal_layers M2-M7
set clock_layers M4-M7

# Spine, response, credit and ring nets keep off M2 and M3, which stay to the
# port logic and the response merge in the strips. Over the partitions only
# M6 and M7 are open to them.
set partition_net_layers M4-M7

# SPINE
# One repeater a row for each spine field, driving its row's four partition
# pins on M6 and M7. The fields' repeaters stand in 12 columns 5 um apart,
# from 3 um inside the strip's east edge westward. In one column at the edge,
# all the spine's wires from the port stages ran down the strip's last 20 um
# and filled M7 there.
set spine_pin_pattern {req_[obdrt]*}
set spine_row_buffer BUFx12f_ASAP7_75t_R
set spine_row_inset 3.0
set spine_row_columns 12
set spine_row_column_pitch 5.0
set spine_row_layers M6-M7

# PLACEMENT
# Port stage flops east of the strip's last 20 um go to 25 um inside its edge.
set port_stage_flops {gen_port*u_port_stage.*}
set port_flop_reach 20.0
set port_flop_inset 25.0

# The top is limited by wires, not cell area. At 0.30 the port and merge
# logic spread over the whole strip and its repair buffers made up most of
# the worst paths. At 0.55 the strip's east face overflowed.
set place_density 0.45

# REPAIR
# The reset ports' own buffers.
set reset_port_buffer BUFx12f_ASAP7_75t_R
set reset_branch_distance 100.0

# Area that setup repair may spend for 1% of the period, in percent. The core
# has room: at the default of 1.2 the spine and merge repeaters stayed small.
set repair_area_per_period 20

# CLOCK TREE
set clock_corners {SS FF}
set clock_trunk_layer M6
# LVT buffers: every path between the top and a partition pays the 5% derate
# on its own branch of the tree, so a shorter tree is worth their leakage.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set hold_margin 5
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set clock_balance_buffer BUFx4_ASAP7_75t_R
set clock_balance_tolerance 5
set clock_balance_max_buffers 16

# Port stage check flops clocked later for their input paths (clock.tcl):
# at most port_skew_late after the mean arrival at the registers on port
# paths, against the limit of 5% of the period (55.5 ps) for those registers.
# On global routes a delayed flop comes out 33 to 40 ps earlier, relative to
# that mean, than once routed (scratchpad_signoff_3, and a trial on the
# registered credit returns that ended at 55.5 ps from a cap of 15 ps), so
# no flop is clocked after the mean on global routes.
set port_skew_flops {gen_port*.u_port_stage.new_good_q* gen_port*.u_port_stage.held_error*
  gen_port*.u_port_stage.ready_q* gen_port*.u_port_stage.send_q*}
set port_skew_late 0.0
set port_skew_step 15.0
set port_skew_max_buffers 8

# ECO ON THE ROUTED LAYOUT
# The layout stages time func alone, so shift hold is first seen here, with
# both modes at both corners. At the port stage and ring node ends the
# routed layout's extraction reads hold 6 to 12 ps better than sign-off's,
# so these ends are padded to 15 ps. A touched end keeps 20 ps of setup at
# SS in both modes, or it is left as it was.
set eco_modes {func shift}
set eco_corners {SS FF}
set eco_hold_endpoints {gen_port*.u_port_stage.* u_ring_node.*}
set eco_hold_target 15
set eco_setup_margin 20
set eco_delay_cells $hold_delay_cells
set eco_max_cells 3              ;# delay cells in series on one end
set eco_rounds 12

# A spine row net gets more repeaters where a partition pin's routed slew
# passes eco_slew_share of the pin's limit in the partition's views; a pin
# whose limit is under eco_slew_alone then gets a repeater to itself
# (eco.tcl). Sign-off read 0.4215 ns where this extraction read 0.3745 ns on
# the worst of these pins, against their limit of 0.3198 ns then.
set eco_slew_share 0.81
set eco_slew_alone 210.0
set eco_port_buffer BUFx4f_ASAP7_75t_L

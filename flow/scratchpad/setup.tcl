# DESIGN
set design scratchpad
set build_dir [file normalize build/scratchpad]
set netlist [file join $build_dir synth.v]
set sdc_file constraints/scratchpad.sdc
set abstract_dir [file join $build_dir abstract]
file mkdir $build_dir

# Layout times func mode with scan_en left free, so shift paths get hold repair.
set SCAN_EN_FREE 1

# FLOORPLAN
set channel_limit 12.0        ;# between columns and between rows
set west_strip_min 35.0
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
# M1 carries only cell pins and rails.
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.55

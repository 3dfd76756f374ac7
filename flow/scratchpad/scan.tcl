source flow/scratchpad/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/scratchpad/scan_top.tcl

read_db [file join $build_dir 1_floorplan.odb]
source flow/common/tech.tcl
read_liberty [file join $abstract_dir bank_pair_SS.lib]
stage_constraints

# SCAN FLOP SWAP
# The shared swap refuses to finish while any flop without a scan twin is
# left. At the top the reset synchronizers' flops (DFFASRHQN) must stay off
# the chains, so its refusal is caught once every other flop is swapped,
# and the flops left over are checked here instead.
catch {scan_swap_flops $scan_enable}
scan_check_unswapped

stage_report 2_scan
stage_save 2_scan

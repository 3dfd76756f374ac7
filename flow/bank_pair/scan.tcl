source flow/bank_pair/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
stage_load 1_floorplan

scan_swap_flops $scan_enable

stage_report 2_scan
stage_save 2_scan

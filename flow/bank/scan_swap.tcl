source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/scan/swap_flops.tcl

bank_open 2_power_grid

scan_swap_flops scan_en $::env(BANK_SCAN_EXCLUDE)
scan_connect_clock_gates scan_en

bank_save 3_scan_swap
report_design_area

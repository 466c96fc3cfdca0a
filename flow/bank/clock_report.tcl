source $::env(FLOW_DIR)/common/bank_setup.tcl

bank_open 6_clock_trial
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
bank_report_clock_tree 6_clock_trial
report_worst_slack -min -digits 1
report_tns -min -digits 1

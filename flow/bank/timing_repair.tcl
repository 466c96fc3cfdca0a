source $::env(FLOW_DIR)/common/bank_setup.tcl

bank_open 6_clock_tree
bank_follow_tree placement

# ELECTRICAL REPAIR
# The gate copies of the tree load the scan enable anew. Its case analysis hides them from
# repair, so it is lifted meanwhile.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(BANK_SLEW_MARGIN) -cap_margin $::env(BANK_SLEW_MARGIN) -max_wire_length $::env(BANK_MAX_WIRE)
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is padded at the fast corner without costing setup at the slow one.
set skipped [bank_repair_skip]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(BANK_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(BANK_HOLD_MARGIN)
detailed_placement
check_placement
bank_repair_restore $skipped

estimate_parasitics -placement
bank_report_corners 7_timing_repair
bank_report_timing 7_timing_repair
bank_count_cells 7_timing_repair
bank_save 7_timing_repair

source $::env(FLOW_DIR)/common/bank_setup.tcl

bank_open 4_global_place
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, load and fanout, the scan enable's buffer tree among them. The functional mode holds
# the scan enable constant, which hides its loads from repair, so that is lifted meanwhile.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(BANK_SLEW_MARGIN) -cap_margin $::env(BANK_SLEW_MARGIN) -max_wire_length $::env(BANK_MAX_WIRE)
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# SETUP REPAIR
set skipped [bank_repair_skip]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
bank_repair_restore $skipped

estimate_parasitics -placement
bank_report_timing 5_detail_place
bank_count_cells 5_detail_place
bank_report_cells 5_detail_place
bank_save 5_detail_place
write_verilog $::env(BANK_BUILD)/5_detail_place.v

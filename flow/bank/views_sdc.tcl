source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/common/deliver_sdc.tcl

# One corner a session, on the parasitics of that corner's views. The functional constraints are read once,
# behind the tree, with their driving cells, as sign-off reads them.
set corner $::env(BANK_CORNER)
set views $::env(BANK_BUILD)/views
bank_read_libraries
read_db $::env(BANK_BUILD)/11_mend.odb
read_spef $views/llc_bank_$corner.spef
set ::clock_tree_built 1
bank_read_constraints
set_propagated_clock [all_clocks]

# DELIVERED CONSTRAINTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
deliver_sdc $::env(BANK_SDC) $views/llc_bank_$corner.sdc $corner

source $::env(FLOW_DIR)/common/bank_setup.tcl

# One corner a session. The constraints are read without their driving cells, which the
# timing model would otherwise count into every arc.
set corner $::env(BANK_CORNER)
bank_open [env_or BANK_VIEW_STAGE 11_mend]

# PARASITICS
# The budgets are read again once the extracted wires are in, as sign-off reads them.
set views [env_or BANK_VIEW_DIR $::env(BANK_BUILD)/views]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $views/llc_bank_$corner.spef
read_spef $views/llc_bank_$corner.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
read_spef $views/llc_bank_$corner.spef

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name llc_bank_$corner $views/llc_bank_$corner.lib

source $::env(FLOW_DIR)/common/bank_setup.tcl

bank_open 9_eco

# FILL
# Every gap in the rows gets a filler, taps stay where the floorplan put them.
filler_placement $::env(BANK_FILL_CELLS)
global_connect
check_placement

# FINAL DATABASE
bank_count_cells 10_finish
bank_report_cells 10_finish
bank_save 10_finish
set final $::env(BANK_BUILD)/final
file mkdir $final
write_def $final/llc_bank.def
write_verilog -remove_cells $::env(BANK_FILL_CELLS) $final/llc_bank.v
write_abstract_lef -bloat_occupied_layers $final/llc_bank.lef

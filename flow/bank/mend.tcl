source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/mend/dump.tcl
source $::env(FLOW_DIR)/mend/apply.tcl
source $::env(FLOW_DIR)/mend/route.tcl

# MEND
# The routed bank of the base netlist takes the functions that the RTL changed since (flow/mend/mend.py):
# BANK_MEND_CONES names registers whose D input has a new function. A new load further than BANK_MAX_WIRE from
# its net's driver gets a buffer beside the driver. The nets that the mend routes keep to BANK_MEND_LAYERS, two
# layers under the clock trunk's, so that they add no load to the trunk where they cross it. The fill comes out
# and goes back after.
bank_open 10_finish
set_thread_count $::env(BANK_ROUTE_THREADS)
set reports $::env(BANK_BUILD)/reports
set block [ord::get_db_block]

bank_follow_tree extracted
puts "before the mend:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slew violations: [sta::max_slew_violation_count]"

remove_fillers
mend_dump $::env(BANK_BUILD)/11_mend.dump
set targets {}
foreach register $::env(BANK_MEND_CONES) {
  lappend targets --cone $register
}
puts [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/mend/mend.py --dump $::env(BANK_BUILD)/11_mend.dump \
  --netlist $::env(BANK_MEND_NETLIST) --tag bank {*}$targets --max-wire $::env(BANK_MAX_WIRE) --edits $::env(BANK_BUILD)/11_mend.edits.tcl \
  --report $reports/11_mend.rpt]
file delete $::env(BANK_BUILD)/11_mend.dump

global_route -start_incremental
set nets [mend_apply $::env(BANK_BUILD)/11_mend.edits.tcl]
mend_route $nets $reports/11_mend.drc.rpt $::env(BANK_MEND_LAYERS)

# FILL
filler_placement $::env(BANK_FILL_CELLS)
global_connect
check_placement

bank_follow_tree extracted
puts "after the mend:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slew violations: [sta::max_slew_violation_count]"

# FINAL DATABASE
bank_count_cells 11_mend
bank_report_cells 11_mend
bank_save 11_mend
set final $::env(BANK_BUILD)/final
file mkdir $final
write_def $final/llc_bank.def
write_verilog -remove_cells $::env(BANK_FILL_CELLS) $final/llc_bank.v
write_abstract_lef -bloat_occupied_layers $final/llc_bank.lef

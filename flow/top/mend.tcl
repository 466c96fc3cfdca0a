set checkpoint 9_finish.odb
set parasitics placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] .. mend dump.tcl]
source [file join [file dirname [info script]] .. mend apply.tcl]
source [file join [file dirname [info script]] .. mend route.tcl]

# MEND
# The routed top of the base netlist takes the functions that the RTL changed since (flow/mend/mend.py): the
# registers that match TOP_MEND_ENABLES load through multiplexers whose select has lost terms. A new load further
# than TOP_MEND_MAX_WIRE (um) from its net's driver gets a buffer beside the driver. The session reads the bank's
# own views. The fill comes out and goes back after.
set block [ord::get_db_block]
remove_fillers
mend_dump $results/10_mend.dump
set targets {}
foreach pattern $::env(TOP_MEND_ENABLES) {
  lappend targets --enable $pattern
}
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. mend mend.py] --dump $results/10_mend.dump \
  --netlist $::env(TOP_MEND_NETLIST) --tag top {*}$targets --max-wire $::env(TOP_MEND_MAX_WIRE) --edits $results/10_mend.edits.tcl \
  --report $reports/10_mend.rpt]
file delete $results/10_mend.dump

global_route -start_incremental
set nets [mend_apply $results/10_mend.edits.tcl]
mend_route $nets $reports/10_mend.drc.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE
set final $results/final
file mkdir $final
write_db $results/10_mend.odb
write_def $final/llc_top.def
write_verilog -remove_cells $fill_cells $final/llc_top.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/llc_top.spef
report_stage_timing mend
report_cell_kinds $reports/mend_cells.rpt

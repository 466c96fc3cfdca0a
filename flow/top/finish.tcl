set checkpoint 8_padding.odb
set parasitics placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# FILL
# The rows were filled before routing; this finds any gap left and joins every cell to the supplies.
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE
# The base layout's final files; the mend (flow/top/mend.tcl) writes the top's own.
set final $results/base/final
file mkdir $final
write_db $results/9_finish.odb
write_def $final/llc_top.def
write_verilog -remove_cells $fill_cells $final/llc_top.v

# ROUTED TIMING
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/llc_top.spef
report_stage_timing final
report_cell_kinds $reports/final_cells.rpt

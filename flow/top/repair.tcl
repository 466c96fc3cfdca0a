set checkpoint 5_tree.odb
set parasitics placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ELECTRICAL REPAIR
set_dont_use $small_buffers
repair_design_with_test_ports
detailed_placement

# SETUP AND HOLD
# Both corners are loaded, so hold is padded at the fast corner without costing setup at the slow one.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
unset_dont_use $small_buffers
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing repair
report_cell_kinds $reports/repair_cells.rpt
write_db $results/6_repair.odb
write_def $results/6_repair.def

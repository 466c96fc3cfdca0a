set checkpoint 4_htree.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]

# APB CLOCK TREE
# The core clock's tree is built whole by the H-tree stage; the APB clock, which crosses no spine, gets the
# tree builder's. The slew aim sits well under the 60 ps limit, since at the default the trees ended at 66 to
# 78 ps.
clock_tree_synthesis -clk_nets [[[$block findBTerm apb_clk] getNet] getName] \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -max_slew 45
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_connect
write_db $results/5_tree.odb
write_def $results/5_tree.def

estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
report_cell_kinds $reports/tree_cells.rpt

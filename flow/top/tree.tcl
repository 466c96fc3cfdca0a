set checkpoint 4_htree.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3-M7 0.25

# LOCAL TREES
# Only the taps for free registers and for clock gates at both ends, the APB clock and the nets behind
# clock gates get trees; the H-tree above the taps stays as built. The slew aim sits well under the 60 ps
# limit, since at the default the gated trees ended at 66 to 78 ps.
set tap_nets [lmap net [$block getNets] {
  if {[regexp {^htree_tap_(west|east)_(registers|gates)_net$} [$net getName]]} {$net getName} else continue
}]
lappend tap_nets [[[$block findBTerm apb_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tap_nets \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -max_slew 45
set_propagated_clock [all_clocks]
detailed_placement
global_connect

# TRIAL ROUTES
global_route -allow_congestion
write_db $results/5_tree.odb
write_def $results/5_tree.def

estimate_parasitics -global_routing
report_clock_latency -clocks clk -digits 1
report_clock_skew -clocks clk -digits 1
report_cell_kinds $reports/tree_cells.rpt

source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/common/bank_clock.tcl

bank_open 5_detail_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the
# registers. Their clock pins are taken off the gated nets here and hung back on them once
# the register tree stands.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict lappend macro_clocks [[$pin getNet] getName] $pin
  $pin disconnect
}

# REGISTER TREE
set buffers $::env(BANK_CLOCK_BUFFERS)
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers \
  -sink_clustering_size $::env(BANK_CLOCK_CLUSTER) -sink_clustering_enable -balance_levels

# MACRO BRANCHES
# Each gate moves to the middle of the clock pins that it drives and gets a small tree of
# its own to them.
set gate_macros [dict create]
dict for {name pins} $macro_clocks {
  set net [$block findNet $name]
  set x 0
  set y 0
  set macros {}
  foreach pin $pins {
    $pin connect $net
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    lappend macros [[$pin getInst] getName]
  }
  set gate [[clock_output_of_net $net] getInst]
  $gate setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $gate setPlacementStatus PLACED
  dict set gate_macros [$gate getName] $macros
}
detailed_placement
clock_tree_synthesis -clk_nets [dict keys $macro_clocks] -root_buf [lindex $buffers end] -buf_list $buffers
detailed_placement

# PROPAGATED CLOCK
# The budgets count from the mean clock arrival at the registers once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATES ON THE REGISTER TREE
clock_hang_gates $gate_macros [[$block findBTerm clk] getNet] $dbu
detailed_placement
check_placement
estimate_parasitics -placement

bank_report_clock_tree 6_clock_trial
bank_report_timing 6_clock_trial
bank_count_cells 6_clock_trial
bank_save 6_clock_trial

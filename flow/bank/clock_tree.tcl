source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/common/bank_clock.tcl

bank_open 5_detail_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the
# registers. Their clock pins are taken off the gate nets here and hung back on them once
# the register tree stands.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict lappend macro_clocks [[$pin getNet] getName] $pin
  }
}

# CLOCK GATES
clock_place_gates [clock_gates] $::env(BANK_CLOCK_GATE)
dict for {name pins} $macro_clocks {
  foreach pin $pins {
    $pin disconnect
  }
}

if {$::env(BANK_CLOCK_TRUNK) eq "own"} {
  # GATE COPIES AND UNGATED GROUPS
  set register_gates {}
  foreach gate [clock_gates] {
    if {[llength [clock_loads [[$gate findITerm GCLK] getNet]]]} {
      lappend register_gates $gate
    }
  }
  set inputs [clock_input_registers]
  set advanced [clock_clone_gates $register_gates $::env(BANK_CLOCK_LEAF_LOAD) $::env(BANK_CLOCK_LEAF_SPAN) $inputs]
  lappend advanced {*}[clock_ungated_drivers $clock_net $::env(BANK_CLOCK_UNGATED_BUFFER) $::env(BANK_CLOCK_LEAF_LOAD) \
    $::env(BANK_CLOCK_LEAF_SPAN) $inputs]
  puts "Clock: [dict size $inputs] input registers under [llength $advanced] gates and buffers"
  detailed_placement

  # TRUNK
  if {!$::env(BANK_CLOCK_ADVANCE_INPUTS)} {
    set advanced {}
  }
  clock_build_trunk $clock_net $::env(BANK_CLOCK_ROOT) $::env(BANK_CLOCK_TRUNK_LOAD) $::env(BANK_CLOCK_TRUNK_SPAN) \
    $::env(BANK_CLOCK_TRUNK_GROWTH) $advanced
} else {
  # REGISTER TREE
  detailed_placement
  tool_clock_tree_bounded $::env(BANK_CLOCK_MAX_SKEW) -root_buf $::env(BANK_CLOCK_ROOT) \
    -buf_list $::env(BANK_CLOCK_BUFFERS) -sink_clustering_size $::env(BANK_CLOCK_CLUSTER) \
    -sink_clustering_max_diameter $::env(BANK_CLOCK_DIAMETER) -distance_between_buffers $::env(BANK_CLOCK_DISTANCE) \
    -apply_ndr none
}

# MACRO BRANCHES
set gate_macros [dict create]
dict for {name pins} $macro_clocks {
  set net [$block findNet $name]
  foreach pin $pins {
    $pin connect $net
  }
  set gate [[clock_output_of_net $net] getInst]
  set macros {}
  foreach pin $pins {
    lappend macros [[$pin getInst] getName]
  }
  dict set gate_macros [$gate getName] $macros
  clock_macro_drivers $pins $::env(BANK_CLOCK_MACRO_DRIVER)
}
detailed_placement

# PROPAGATED CLOCK
# The budgets count from the mean clock arrival at the registers once the tree is built,
# so the constraints are read again.
bank_follow_tree placement

# GATES ON THE REGISTER TREE
clock_hang_gates $gate_macros $clock_net $dbu $::env(BANK_CLOCK_ROOT)
clock_remove_idle_buffers $clock_net
detailed_placement
check_placement

# The builder takes the finished tree as it stands, and later repair may move it only within
# the skew bound.
if {$::env(BANK_CLOCK_TRUNK) eq "own"} {
  tool_clock_tree_keep $::env(BANK_CLOCK_MAX_SKEW)
}

# TRUNK RULE
# Nets above the leaf level route on the trunk layers at wider width and spacing.
set rule_scale $::env(BANK_CLOCK_TRUNK_RULE)
set trunk_layers [join $::clock_trunk_layers :]
create_ndr -name clock_trunk -width [list $trunk_layers *$rule_scale] -spacing [list $trunk_layers *$rule_scale]
set trunks {}
foreach net [clock_network_nets $clock_net] {
  if {![clock_is_leaf_net $net]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunks [$net getName]
  }
}

# The global router takes the clock layers only as a preference for nets with a rule, and
# dropped some trunk nets to M2-M4, so the trunk nets are held to the trunk layers.
tool_route_nets_on [join $::clock_trunk_layers -] $trunks
puts "Clock: [llength $trunks] trunk nets on the trunk rule and layers"

estimate_parasitics -placement
bank_report_clock_tree 6_clock_tree
bank_report_timing 6_clock_tree
bank_count_cells 6_clock_tree
bank_save 6_clock_tree

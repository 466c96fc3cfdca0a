# Layout steps that use the router's own commands and options. The flow's scripts call these procs by name.

# CLOCK TREE
proc tool_clock_tree_bounded {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# The tree builder takes a finished tree as it stands; later repair may move it only within the bound.
proc tool_clock_tree_keep {max_skew} {
  clock_tree_synthesis -keep_tree -max_skew $max_skew -apply_ndr none
}

# ROUTING LAYERS OF NETS
proc tool_route_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}

# EXTRACTION
proc tool_extract_for_timing {} {
  extract_parasitics -for_timing
}

# REPAIR SETTINGS
# Repair closes every end within reach instead of giving up on those beside the worst one. The setting stays
# in the database for later repairs.
proc tool_repair_close_reachable {} {
  set_opt_config -close_reachable 1
}

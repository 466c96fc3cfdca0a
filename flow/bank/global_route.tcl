source $::env(FLOW_DIR)/common/bank_setup.tcl

source $::env(FLOW_DIR)/common/bank_clock.tcl

bank_open 7_timing_repair

# GLOBAL ROUTE
# Capacity held back for detailed routing, less on the upper layers, which carry few pin wires.
set_global_routing_layer_adjustment $::env(BANK_SIGNAL_LAYERS) $::env(BANK_ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment [join $::clock_trunk_layers -] $::env(BANK_ROUTE_UPPER_ADJUSTMENT)
# Without -allow_congestion the router stops on any overflow that it can't remove.
global_route -congestion_report_file $::env(BANK_BUILD)/reports/8_global_route.congestion.rpt -verbose \
  -congestion_iterations $::env(BANK_ROUTE_ITERATIONS)

# ANTENNAS
# The kit's technology LEF states no antenna rule, so the check is expected to pass as it stands.
check_antennas -report_file $::env(BANK_BUILD)/reports/8_global_route.antenna.rpt

# REPAIR ON GLOBAL ROUTES
bank_follow_tree global_routing
bank_report_clock_tree 8_global_route
set skipped [bank_repair_skip]
global_route -start_incremental
# Setup and hold are repaired in one call. Setup repair alone was taken back here, because it
# cost hold slack that the hold repair after it would have won back.
repair_timing -setup_margin $::env(BANK_SETUP_MARGIN) -hold_margin $::env(BANK_HOLD_MARGIN)
bank_buffer_inputs
detailed_placement
global_route -end_incremental
check_placement

# ROUTING GATE
# Detailed routing starts only from a layout that nearly meets timing, which its stage
# checks. The paths left to the RTL don't count here.
estimate_parasitics -global_routing
set gate_slack [bank_corner_slack [lindex [env_or BANK_CORNERS ss] 0] max]
bank_repair_restore $skipped

bank_report_corners 8_global_route
bank_report_timing 8_global_route
bank_count_cells 8_global_route
bank_save 8_global_route
set channel [open $::env(BANK_BUILD)/reports/8_global_route.gate w]
puts $channel $gate_slack
close $channel

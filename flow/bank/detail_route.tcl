source $::env(FLOW_DIR)/common/bank_setup.tcl

# ROUTING GATE
set channel [open $::env(BANK_BUILD)/reports/8_global_route.gate r]
set gate_slack [string trim [read $channel]]
close $channel
if {$gate_slack < -$::env(BANK_ROUTE_SLACK_LIMIT)} {
  error "detailed route: setup slack $gate_slack ps on global routes is beyond the $::env(BANK_ROUTE_SLACK_LIMIT) ps that routing may start from"
}

bank_open 8_global_route
set_thread_count $::env(BANK_ROUTE_THREADS)

# DETAILED ROUTE
set drc_report $::env(BANK_BUILD)/reports/9_detail_route.drc.rpt
detailed_route -output_drc $drc_report -verbose 1
check_antennas -report_file $::env(BANK_BUILD)/reports/9_detail_route.antenna.rpt

# ROUTED TIMING
bank_follow_tree extracted
bank_report_corners 9_detail_route
bank_report_timing 9_detail_route
bank_save 9_detail_route

source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/common/bank_clock.tcl

# One stage at one corner, in a session of its own.
set stage $::env(BANK_REPORT_STAGE)
set corner $::env(BANK_CORNER)
bank_open $stage

# Routed stages are extracted. Global routes are not kept in the database, so that stage is
# timed on placement estimates here and on its routes in its own log.
bank_follow_tree [expr {[regexp {detail_route|eco|finish} $stage] ? "extracted" : "placement"}]

bank_report_clock_tree $stage
set report $::env(BANK_BUILD)/reports/$stage.$corner.rpt
set line [format "Timing at %s, corner %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $stage $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set skipped [bank_repair_skip]
if {[llength $skipped]} {
  append line [format "\nWithout the paths left to the RTL: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  bank_repair_restore $skipped
}
puts $line
set channel [open $report w]
puts $channel $line
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

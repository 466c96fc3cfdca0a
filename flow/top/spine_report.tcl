set checkpoint 3_place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# SPINE TIMING AT THE SLOW CORNER
# On the placement's global routes, with the clock still ideal.
estimate_parasitics -global_routing
report_spine_hops $reports/place_spine_hops.rpt
report_checks -path_delay max -group_path_count 5 -scenes ss -format full -fields {fanout cap slew} \
  > $reports/place_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_wire_length -summary

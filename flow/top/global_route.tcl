set checkpoint 6_repair.odb
set parasitics placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# ROUTING CAPACITY
# Less reserve than at placement: with 0.6 and 0.25 the route ended with 365 gcells one to three tracks over,
# at the AXI4 ports of u_bank6 and u_bank7 and along the spine under u_bank1 and u_bank5. With 0.2 on M3-M7
# one gcell stayed a track over under u_bank1's request pins; 0.15 gave 31.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3-M7 0.2

# A net is routed again at the end of an incremental session once one of its pins has been taken off and
# put back. The spine repeaters are kept from edits, so their mark is lifted for that moment.
proc touch_net {net} {
  set term [lindex [$net getITerms] 0]
  if {$term eq ""} return
  set inst [$term getInst]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $term disconnect
  $term connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

# CLOCK ROUTES FIRST
# With the spine's buses in the same route, the router moved the H-tree off M6 and M7 and dropped its wide
# rule on crowded edges. The clock nets are therefore routed alone first, with every signal net held back as
# special, and the signal nets are then routed around them as edits of that route.
clear_overflow
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  $net setSpecial
  lappend held $net
}
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt
foreach net $held {
  $net clearSpecial
}
report_trunk_layers $reports/route_trunk_layers.rpt

clear_overflow
global_route -start_incremental
foreach net $held {
  touch_net $net
}
global_route -end_incremental
report_trunk_layers $reports/route_trunk_layers.rpt
report_overflow

# REPAIR ON GLOBAL ROUTES
# The spine repeaters stay as planned: freed here, the repair rebuilt their chains and the route ended with
# 20 gcells two tracks over and 35% more negative slack.
estimate_parasitics -global_routing
report_stage_timing route_before_repair
global_route -start_incremental
set_dont_use $small_buffers
repair_design_with_test_ports

repair_timing -setup -skip_buffer_removal

# CRITICAL PATHS IN SLVT
# Gates still on failing paths take their SLVT twin, which has the same footprint.
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
  -sort_by_slack -scenes ss] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    if {[string match SDF* $master] || [string match ICG* $master]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
}
puts "critical paths: $swapped gates to SLVT"
unset_dont_use $small_buffers
repair_timing -hold -hold_margin 10

# Hold repair resizes cells as well, and left weak drivers on long nets at up to 180 ps of slew once
# extracted.
set_dont_use $small_buffers
repair_design_with_test_ports
unset_dont_use $small_buffers
detailed_placement
global_route -end_incremental
check_placement
report_overflow

# LAST OVERFLOW
# The nets through the gcells still over capacity are routed again, in up to eight rounds; the repair's
# buffers often leave a place or two one track over.
for {set round 0} {$round < 8 && [overflow_count] > 0} {incr round} {
  set channel [open $reports/route_congestion.rpt]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  clear_overflow
  global_route -start_incremental
  foreach entry $nets {
    set net [$block findNet [string range $entry 4 end]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    touch_net $net
  }
  global_route -end_incremental
  report_overflow
}

estimate_parasitics -global_routing
report_stage_timing route
report_spine_hops $reports/route_spine_hops.rpt
report_cell_kinds $reports/route_cells.rpt
write_db $results/7_global_route.odb

set checkpoint 7_global_route.odb
set parasitics global_routing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ROUTING GATE
# Detailed routing starts only from global routes without overflow, or with a few gcells left one track over
# where the repair's last buffers landed, which the detailed router clears within the gcell.
set channel [open $reports/route_overflow.txt]
lassign [string trim [read $channel]] markers worst
close $channel
if {$markers > 5 || $worst > 1} {
  error "detailed route: the global route left $markers congested places, up to $worst tracks over"
}

# FILL
# The rows are filled before routing, with decap cells up to 1.2 um wide ahead of single-site fillers: the
# spine is about a tenth full, and fillers alone took 6,000,000 instances. Decap cells hold metal of their
# own, so the router has to see them.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# Signals and clocks on M2 to M7; M1 carries only the ways into cell pins.
detailed_route -output_drc $reports/detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# LAST VIOLATIONS
# Nets that the router leaves with violations lose their wires and are routed again on the finished
# design, in up to three rounds. From the second round on they also lose the trunk's wide rule: a local
# tree's net kept a jog of the wide wire on M7, which takes only straight wires on its tracks.
set block [ord::get_db_block]
for {set round 0} {$round < 3} {incr round} {
  set channel [open $reports/detail_route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  if {![llength $names]} break
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$round > 0 && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "detailed route: [$net getName] routed without its wide rule"
    }
  }
  puts "detailed route: [llength $names] nets with violations routed again"
  detailed_route -output_drc $reports/detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
write_db $results/8_detail_route.odb

# MEND: PLACEMENT AND ROUTING OF THE EDITS
# Every cell that the edits did not add stays locked where the router left it; the new cells are legalized
# among them, and the touched nets lose their wires and are routed again on the existing guides. Given a
# layer range (min-max), the touched nets keep to it, so that below the clock trunk's layers they pass under
# the trunk without adding to its load, and the clock nets are held (dont_touch) while the router works.
# Nets that the router leaves with violations lose their wires and are routed again, in up to three passes; a
# marker left after that stops the session.
proc mend_route {nets drc_report {layers ""}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $::mend_touched_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach name [dict keys $::mend_touched_cells] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts "mend: $name ([[$inst getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held {}
  if {$layers ne ""} {
    tool_route_nets_on $layers [lmap net $nets {$net getName}]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend held [$net getName]
      }
    }
    set_dont_touch $held
    puts "mend: [llength $nets] nets on $layers, [llength $held] clock nets held"
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  for {set pass 0} {$pass < 3} {incr pass} {
    set names [mend_violation_nets $drc_report]
    if {![llength $names]} break
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "mend: [llength $names] nets with violations routed again"
    detailed_route -output_drc $drc_report -verbose 1
  }
  if {[llength $held]} {
    unset_dont_touch $held
  }
  set left [mend_violation_nets $drc_report]
  if {[llength $left]} {
    error "mend: [llength $left] nets left with routing violations: [lrange $left 0 9]"
  }
}

proc mend_violation_nets {drc} {
  if {![file exists $drc]} {
    return {}
  }
  set channel [open $drc]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  return [lmap name $names {string range $name 4 end}]
}

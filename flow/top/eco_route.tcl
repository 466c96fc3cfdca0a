# ROUTING OF THE POST-ROUTE EDITS
# Shared by the ECO stage (flow/top/eco.tcl) and the padding stage (flow/top/eco_padding.tcl), which open the
# router's incremental session themselves before their edits.

source [file join [file dirname [info script]] .. .. tools session_hook.tcl]
set ::eco_script_dir [file dirname [info script]]

# EXTRACTION WITH THE LEF'S VIA RESISTANCES
# A DEF of this database is extracted in a session of its own (flow/top/extract.tcl with EXTRACT_VIAS = lef),
# which keeps the technology LEF's own cut resistances as the project's own timing checks read them, and the
# SPEF is read back here.
proc extract_with_lef_vias {tag} {
  set def $::results/8_$tag.def
  set spef $::results/8_$tag.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_VIAS) lef
  tool_run_session [file join $::eco_script_dir extract.tcl] $::reports/extract_$tag.log
  read_spef $spef
  file delete $def $spef
}

# A clock net that drives no register: its loads are buffers, clock gates and banks.
proc is_clock_trunk {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![regexp {^(BUF|ICG|llc_bank)} [[[$term getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# ROUTING THE EDITS
# The rows were filled before routing; the fill comes out around the new cells (named by the pattern) and goes
# back after them. The nets in edited lose their wires and are routed again, closing the router's incremental
# session, and nets left with violations are routed again, in up to three rounds, as in the detailed route stage.
proc route_edits {edited pattern} {
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp $pattern [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::fill_cells
  global_connect
  check_placement
  set trunk {}
  dict for {name _} $edited {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[is_clock_trunk $net]} {
      lappend trunk $name
    }
  }
  # Edited nets of the clock tree above its registers keep to the trunk's layers, M6-M7, which the router
  # leaves for lower layers among the finished wires unless they are bound.
  if {[llength $trunk]} {
    tool_route_nets_on M6-M7 $trunk
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  for {set round 0} {$round < 3} {incr round} {
    set channel [open $::reports/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    if {![llength $names]} break
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: [llength $names] nets with violations routed again"
    detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}

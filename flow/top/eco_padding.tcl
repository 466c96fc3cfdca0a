set checkpoint 8_eco.odb
set parasitics placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# PADDING STAGE
# The routed and cut top in a session of its own, timed on this extraction, the router's, as the ECO stage's end.
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3-M7 0.2
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing padding_start

# PADDING GIVEN BACK AND TAKEN
# The ECO stage's clock mends move the registers behind the mended nets later, and paths into and out of them
# lose setup or hold that the padding before them was sized for. This stage times the ECO's database in a session
# of its own, so that the constraints' reference registers and the clock arrivals are those of the mended tree;
# a session that read the constraints before the mends keeps the old tree's.
# Each endpoint under TOP_ECO_SETUP_MARGIN (ps, this extraction at SS) gives back padding: the hold buffers (cells
# named hold*) on its worst path take their LVT twin, one a round from the path's end, while the buffer's own
# hold slack stays at least TOP_ECO_HOLD_MARGIN (ps, this extraction, every corner). Each endpoint under the hold
# margin takes padding: a cell of its worst hold path at FF in LVT or SLVT takes its RVT twin, one a round from
# the path's end, while the cell's setup slack stays at least the setup margin. A swap that breaks the other
# bound is undone. Twins have the same footprint and pins, so no wire changes. At most eight rounds.
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
proc twin {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$flavour]
}
proc pin_slack {inst kind} {
  set values {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set value [get_property [get_pins [$term getName]] slack_$kind]
      if {$value ne "" && $value < 1e20} {
        lappend values $value
      }
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e30}]
}
set swapped_back 0
set swapped_hold 0
set hold_pins [dict create]
set tried [dict create]
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach {kind paths} [list max [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack -scenes ss] \
    min [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack -scenes ff]] {
    foreach path $paths {
      set candidates {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $tried [$inst getName]]} continue
        set name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} continue
        if {$kind eq "max" && [string match hold* [$inst getName]] && [string match *_R $name]} {
          lappend candidates $inst
        } elseif {$kind eq "min" && [regexp {_(L|SL)$} $name]} {
          lappend candidates $inst
        }
      }
      if {![llength $candidates]} {
        set endpoint [get_property $path endpoint]
        if {$kind eq "min" && ![get_property $endpoint is_port]} {
          dict set hold_pins [get_full_name $endpoint] [get_property $path slack]
        }
        continue
      }
      set inst [lindex $candidates end]
      dict set tried [$inst getName] 1
      set old [$inst getMaster]
      set new [twin $old [expr {$kind eq "max" ? "L" : "R"}]]
      if {$new eq "NULL"} continue
      $inst swapMaster $new
      if {$kind eq "max" && [pin_slack $inst min] < $hold_margin || $kind eq "min" && [pin_slack $inst max] < $setup_margin} {
        $inst swapMaster $old
        continue
      }
      incr changed
      incr [expr {$kind eq "max" ? "swapped_back" : "swapped_hold"}]
    }
  }
  puts "ECO: padding round $round, $changed swaps"
  if {!$changed} break
}
puts "ECO: $swapped_back hold buffers to LVT for setup, $swapped_hold cells to RVT for hold"

# An endpoint under the hold margin after the swaps, such as a scan input wired straight to the register before
# it, gets a hold buffer (TOP_ECO_HOLD_BUFFER, named hold_eco_r<round>_*) in front of its pin if its setup slack
# is at least the setup margin and 60 ps more, and the new nets are routed. The endpoints are read on an
# extraction with the technology LEF's cut resistances (flow/top/eco_route.tcl), on which the clock's branches
# through the ECO's mended nets come nearer sign-off's reading than on the router's own: a scan input that
# sign-off read at +2.0 ps read +4.7 ps there and 8 ps or more on the router's own (top run TP27). Up to three
# rounds: an
# endpoint still under the margin on the new extraction gets another buffer.
set hold_master $::env(TOP_ECO_HOLD_BUFFER)
set index 0
for {set hold_round 0} {$hold_round < 3} {incr hold_round} {
  extract_with_lef_vias padding_$hold_round
  set hold_pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack -scenes ff] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      dict set hold_pins [get_full_name $endpoint] [get_property $path slack]
    }
  }
  set hold_edits [dict create]
  dict for {name slack} $hold_pins {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $hold_margin} continue
    if {[get_property $pin slack_max] < $setup_margin + 60.0} {
      puts [format "ECO: %s reads hold %.1f ps, and its setup slack pays no buffer; left to sign-off" $name $slack]
      continue
    }
    if {![dict size $hold_edits]} {
      global_route -start_incremental
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [[$iterm getNet] getName]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $hold_master -load_pins $pin -buffer_name hold_eco_r${hold_round}_[incr index] \
      -net_name hold_eco_net_r${hold_round}_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict set hold_edits $net 1
    dict set hold_edits [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    puts [format "ECO: %s (hold %.1f ps) behind a hold buffer, round %d" $name $slack $hold_round]
  }
  if {![dict size $hold_edits]} break
  # Only this round's buffers are placed (the tool adds a number to each name given).
  route_edits $hold_edits ^hold_eco_r${hold_round}_
}

# LAST PATHS
# Cells named in TOP_ECO_SWAPS (instance:master:new master) take another flavour of the same footprint, which
# needs no new routing. They mend the last paths that sign-off reads a picosecond or two short and that this
# stage's extraction does not show. The list belongs to one layout, so an instance that is missing or has
# another master stops the stage; an empty list changes nothing.
set swaps [expr {[info exists ::env(TOP_ECO_SWAPS)] ? $::env(TOP_ECO_SWAPS) : {}}]
foreach swap $swaps {
  lassign [split $swap :] name old new
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $new]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old || $master eq "NULL"} {
    error "ECO: $name is not a $old in this layout, or $new is no master"
  }
  $inst swapMaster $master
  puts "ECO: $name from $old to $new"
}
report_stage_timing padding
write_db $results/8_padding.odb

source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/common/bank_clock.tcl

# A STAGE OF ROUNDS
# Each round runs in a session of its own, from the database that the rounds before it left
# best (BANK_ECO_FROM). Round 0 moves the clock drivers off the rail stubs and is always kept;
# a repair round is kept only where it left the worst setup slack at the slow corner plus the
# worst hold slack at any corner (each counted only below 0) better than it found them without
# adding slew misses, or had fewer slew misses at little cost in slack (see the end of this
# file), and the rounds stop at the first that is not. The round "ports" then buffers bare input
# ports. A round that repairs on estimated wires can lose more
# on the wires routed after it than it mends: on the committed flow's rebuild at commit
# 884186d two rounds took the slow corner from -24.3 to -44.1 and -71.4 ps. The session
# "final" reads the best database and writes the stage's reports and 9_eco.
set eco_round_name $::env(BANK_ECO_ROUND)
bank_open $::env(BANK_ECO_FROM)
set_thread_count $::env(BANK_ROUTE_THREADS)

# ROUTED TIMING
bank_follow_tree extracted

# CELLS AND NETS AS ROUTED
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# HOLD CELLS THAT COST SETUP
# Hold repair on global routes padded some input paths whose registers the routed tree clocks
# earlier than estimated. Where a path from an input port now misses setup at the slow corner,
# the hold cells that drive it alone come out, and hold repair pads again what it still needs.
proc eco_remove_costly_hold_cells {corner} {
  set spare [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner $corner -from [all_inputs] -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_property $pin instance]
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[string match hold* [get_name $cell]] && [llength $loads] == 1} {
        dict set spare [get_full_name $cell] 1
      }
    }
  }
  puts "ECO: [dict size $spare] hold cells on paths that miss setup"
  if {[dict size $spare]} {
    remove_buffers {*}[dict keys $spare]
  }
}

# CLOCK CELLS OFF RAIL ENDS
# A row that ends at a macro halo is fed from the first strap inside it alone, so a strong
# clock driver that the tree left between the row end and that strap carries the drop of the
# whole rail stub (0.8% against the 0.7% limit beside a data macro). Such drivers move past
# that strap, and their nets are routed again with the rest of the round.
proc clock_clear_rail_ends {root_net layer} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set margin [expr {round(0.5 * $dbu)}]
  set straps [dict create]
  foreach supply {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    dict set straps $supply $boxes
  }

  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set moved 0
  foreach net [clock_network_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set row_x0 ""
      foreach segment [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
        lassign $segment x0 x1
        if {$x0 <= [$box xMin] && $x1 > [$box xMin]} {
          lassign $segment row_x0 row_x1
        }
      }
      if {$row_x0 eq ""} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set first $row_x0
      set last $row_x1
      foreach supply {VDD VSS} {
        set lefts {}
        set rights {}
        foreach strap [dict get $straps $supply] {
          lassign $strap sx0 sx1 sy0 sy1
          if {$sy0 <= $y && $sy1 >= $y && $sx0 >= $row_x0 && $sx1 <= $row_x1} {
            lappend lefts $sx0
            lappend rights $sx1
          }
        }
        if {[llength $lefts]} {
          set first [expr {max($first, [tcl::mathfunc::min {*}$rights])}]
          set last [expr {min($last, [tcl::mathfunc::max {*}$lefts])}]
        }
      }
      if {[$box xMin] < $first} {
        $inst setLocation [expr {$first + $margin}] [$box yMin]
      } elseif {[$box xMax] > $last} {
        $inst setLocation [expr {$last - $margin - [$box getDX]}] [$box yMin]
      } else {
        continue
      }
      incr moved
      puts [format "Clock: %s moved off the rail end at %.2f um" [$inst getName] [expr {double([$box xMin]) / $dbu}]]
    }
  }
  return $moved
}

# BARE INPUT PORTS
# Sign-off asks for a buffer or pad between each switching port and its logic. The routing stage
# buffers only inputs that reach gates, and hold repair then left registers beside its hold cells
# on 210 port nets of bank run 28 (axi_rdata into the fill lanes): those loads get a buffer of
# their own in the round "ports", after the repair rounds, so that every load of an input port's
# net is a buffer. Hold cells already there stay where they are. Done in round 0 instead (bank run
# 29), the buffers changed the routes that the first repair round started from, and that round
# kept router markers that run 28's had not.
proc eco_buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {![llength $bare]} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell $::env(BANK_PORT_BUFFER) -load_pins [get_pins $bare] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 1.0}]] \
      -buffer_name ${name}_eco_port_buffer -net_name ${name}_eco_port
    incr added
  }
  puts "ECO: $added input ports get a buffer before their other loads"
}

# ONE ROUND
# The repairs work on the extracted wires of the last route. Only new and resized cells move,
# every other cell is locked where the router left it, and a net is routed again when its
# pins changed or one of its cells moved or changed size.
proc eco_round {round} {
  set block [ord::get_db_block]
  set routed_cells [dict create]
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [eco_cell_state $inst]
  }
  set routed_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set routed_nets [$net getName] [eco_net_pins $net]
    }
  }

  global_route -start_incremental

  if {$round eq "ports"} {
    # Bare input ports get their buffers; nothing is repaired.
    eco_buffer_bare_inputs
  } elseif {$round == 0} {
    # Clock drivers leave the rail stubs; nothing is repaired.
    set clock_net [[$block findBTerm clk] getNet]
    clock_clear_rail_ends $clock_net $::env(BANK_ECO_RAIL_LAYER)
  } else {
    # Hold cells that cost setup come out in the first repair round. Later rounds keep the
    # hold cells that the round before them placed on extracted wires.
    if {$round == 1} {
      eco_remove_costly_hold_cells [lindex $::env(BANK_CORNERS) 0]
    }

    # The scan enable's case analysis is lifted, so that its tree is held to the limits too.
    # Small buffers stay out of the electrical and setup repairs: on the rebuild at commit 884186d the worst
    # path after two rounds ran through four BUFx2 slew buffers at 60 to 110 ps of slew each. Hold repair
    # may use them.
    set_dont_use $::env(BANK_ECO_SMALL_BUFFERS)
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(BANK_ECO_SLEW_MARGIN) -cap_margin $::env(BANK_ECO_SLEW_MARGIN)
    set_case_analysis 0 [get_ports scan_en]

    # Both corners are loaded, so hold cells that would cost setup at the slow corner are refused.
    repair_timing -setup -setup_margin $::env(BANK_ECO_SETUP_MARGIN)
    unset_dont_use $::env(BANK_ECO_SMALL_BUFFERS)
    repair_timing -hold -hold_margin $::env(BANK_ECO_HOLD_MARGIN)
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $routed_cells $name] eq [eco_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [eco_cell_state $inst]} {
      dict set changed_cells $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set touched [expr {![dict exists $routed_nets [$net getName]] || [dict get $routed_nets [$net getName]] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "ECO round $round: [dict size $changed_cells] cells new, moved or resized, $rerouted nets routed again"
  global_route -end_incremental
  set drc $::env(BANK_BUILD)/reports/9_eco_round$round.drc.rpt
  detailed_route -output_drc $drc -verbose 1

  # LAST VIOLATIONS
  # Nets that the router leaves with violations lose their wires and are routed again, in up to three
  # sessions: bank run 28's first repair round kept a short on M6 and two spacing markers, and the views'
  # extraction then refused the layout. Routing the nets whose guides pass within 1 um of the markers left
  # after that did not converge in bank run 29 (11 markers after 301 nets, then 1,918 after 499) and was
  # taken out again; a round with markers left is dropped instead.
  for {set pass 0} {$pass < 3} {incr pass} {
    set names [eco_violation_nets $drc]
    if {![llength $names]} break
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO round $round: [llength $names] nets with violations routed again"
    detailed_route -output_drc $drc -verbose 1
  }
  set ::eco_violations [llength [eco_violation_nets $drc]]
  puts "ECO round $round: $::eco_violations nets left with violations"

  bank_follow_tree extracted
}

proc eco_violation_nets {drc} {
  set channel [open $drc]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  return [lmap name $names {string range $name 4 end}]
}

# SCORE
# The worst setup slack at the slow corner (the first in BANK_CORNERS) and the worst hold slack
# at any corner, each counted only below 0, in ps.
proc eco_score {stage} {
  bank_report_corners $stage
  set corners $::env(BANK_CORNERS)
  set score [expr {min(0.0, [bank_corner_slack [lindex $corners 0] max])}]
  set hold 0.0
  foreach corner $corners {
    set hold [expr {min($hold, [bank_corner_slack $corner min])}]
  }
  return [expr {$score + $hold}]
}

# SLEW
# Pins over their slew limit at any loaded corner, as the timer's limit report lists them.
proc eco_slew_count {stage} {
  set file $::env(BANK_BUILD)/reports/$stage.slew.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file r]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}

if {$eco_round_name eq "final"} {
  bank_report_corners 9_eco
  check_antennas -report_file $::env(BANK_BUILD)/reports/9_eco.antenna.rpt
  bank_report_timing 9_eco
  bank_count_cells 9_eco
  bank_save 9_eco
} else {
  set round $eco_round_name
  set before [eco_score 9_eco_round${round}_start]
  set slew_before [eco_slew_count 9_eco_round${round}_start]
  eco_round $round
  set after [eco_score 9_eco_round$round]
  set slew_after [eco_slew_count 9_eco_round$round]
  # A round that leaves the router's violations is never kept. A repair round is kept where it
  # gained slack without adding slew misses, or removed slew misses for at most
  # BANK_ECO_SLEW_TRADE ps of slack: sign-off fails on either, and bank run 28's second round
  # still found 136 slew misses that the routes of the round before it had made.
  set gained [expr {$after > $before && $slew_after <= $slew_before}]
  set mended [expr {$slew_after < $slew_before && $after >= $before - $::env(BANK_ECO_SLEW_TRADE)}]
  # Round 0 and the port buffers are kept whenever they leave no markers.
  if {$::eco_violations == 0 && ($round eq "ports" || $round == 0 || $gained || $mended)} {
    puts [format "ECO round %s kept: score %.1f ps from %.1f, %d slew misses from %d" $round $after $before \
      $slew_after $slew_before]
    write_db $::env(BANK_BUILD)/9_eco_round$round.odb
  } else {
    puts [format "ECO round %s dropped: score %.1f ps against %.1f before it, %d slew misses against %d" \
      $round $after $before $slew_after $slew_before]
  }
}

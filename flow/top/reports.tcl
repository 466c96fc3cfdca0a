# CELL COUNTS BY KIND
# Synthesized cells are those named in the netlist's list from the floorplan stage. Cells added since are
# clock cells (on clock nets), hold cells (named so by timing repair), the planned spine repeaters, or
# buffers that repair added for slew, load and timing; scan flops count apart.
proc report_cell_kinds {file} {
  set synthesized {}
  set channel [open $::results/synthesized_cells.txt]
  foreach name [split [read -nonewline $channel] \n] {
    dict set synthesized $name 1
  }
  close $channel
  set counts {synthesized 0 spine_repeater 0 repair_buffer 0 clock 0 hold 0 scan 0 physical 0 other 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] ne "CORE"} {
      dict incr counts physical
      continue
    }
    if {[string match SDF* [$master getName]]} {
      dict incr counts scan
    }
    if {[dict exists $synthesized $name]} {
      dict incr counts synthesized
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {$term getNet} else continue
    }] 0]
    if {$output ne "" && [$output getSigType] eq "CLOCK"} {
      dict incr counts clock
    } elseif {[string match hold* $name]} {
      dict incr counts hold
    } elseif {[string match spine_rep_* $name]} {
      dict incr counts spine_repeater
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      dict incr counts repair_buffer
    } else {
      dict incr counts other
    }
  }
  set channel [open $file w]
  puts $channel [format "%-12s %8s" kind cells]
  dict for {kind count} $counts {
    puts $channel [format "%-12s %8d" $kind $count]
  }
  close $channel
  puts [join [dict values [dict map {kind count} $counts {string cat $kind " " $count}]] ", "]
}

# SPINE HOPS
# For each bank and crossing, the worst path at the slow corner, with the path's wire length by layer
# from the global routes.
proc net_layer_lengths {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set length [expr {[$box dx]}]
    } else {
      set length [expr {[$box dy]}]
    }
    dict incr lengths $layer $length
  }
  return $lengths
}

proc report_spine_hops {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set crossings {
    request  to   {req_* rsp_grant_*}
    response from {rsp_* req_credit}
    axi_out  from {axi_awvalid axi_aw?* axi_w* axi_arvalid axi_ar?* axi_bready axi_rready}
    axi_in   to   {axi_awready axi_wready axi_arready axi_b* axi_r*}
  }
  set channel [open $file w]
  puts $channel [format "%-9s %-8s %8s %8s %8s  %-40s %s" crossing bank slack_ps arrival span_um startpoint "wire by layer (um)"]
  foreach {crossing side patterns} $crossings {
    foreach bank [lsort -dictionary [lmap cell [get_cells -filter "ref_name == llc_bank"] {get_full_name $cell}]] {
      if {$side eq "to"} {
        set pins [filter_pins [get_pins -quiet [lmap pattern $patterns {string cat $bank / $pattern}]] input]
        set path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack -scenes ss]
      } else {
        set pins [filter_pins [get_pins -quiet [lmap pattern $patterns {string cat $bank / $pattern}]] output]
        set path [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack -scenes ss]
      }
      if {![llength $path]} {
        puts $channel [format "%-9s %-8s  no constrained path" $crossing $bank]
        continue
      }
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set lengths {}
      set nets {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [get_property $pin direction] eq "output" || [get_property $pin is_port]} {
          dict set nets [get_full_name $net] 1
        }
      }
      foreach name [dict keys $nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        dict for {layer length} [net_layer_lengths $net] {
          dict incr lengths $layer $length
        }
      }
      set span [expr {(abs([pin_x $start] - [pin_x $end]) + abs([pin_y $start] - [pin_y $end])) / double($dbu)}]
      set layers [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.0f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]}] ", "]
      puts $channel [format "%-9s %-8s %8.1f %8.1f %8.0f  %-40s %s" $crossing $bank \
        [get_property $path slack] [get_property $path arrival] $span [get_full_name $start] $layers]
    }
  }
  close $channel
  puts [read [set channel [open $file]]][close $channel]
}

proc filter_pins {pins direction} {
  set kept {}
  foreach pin $pins {
    if {[get_property $pin direction] eq $direction} {
      lappend kept $pin
    }
  }
  return $kept
}

proc pin_location {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  set iterm [$block findITerm [get_full_name $pin]]
  return [lrange [$iterm getAvgXY] 1 2]
}
proc pin_x {pin} {
  return [lindex [pin_location $pin] 0]
}
proc pin_y {pin} {
  return [lindex [pin_location $pin] 1]
}

# STAGE TIMING
# Setup at the slow corner and hold at both, with the worst paths of each, for the run table.
proc report_stage_timing {stage} {
  set figures [list \
    setup_ss [worst_slack -max -scene ss] tns_ss [total_negative_slack -max -scene ss] \
    hold_ss [worst_slack -min -scene ss] hold_ff [worst_slack -min -scene ff] \
    hold_tns_ff [total_negative_slack -min -scene ff]]
  set channel [open $::reports/${stage}_timing.rpt w]
  dict for {figure value} $figures {
    puts $channel [format "%-12s %12.1f" $figure $value]
  }
  close $channel
  report_checks -path_delay max -group_path_count 10 -scenes ss -format full -fields {fanout cap slew} \
    > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -scenes ff -format full -fields {fanout cap slew} \
    > $::reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_limits.rpt
  puts "$stage: [join [dict values [dict map {figure value} $figures {format "%s %.1f" $figure $value}]] {, }]"
}

# CLOCK TRUNK LAYERS
# Guide length by layer of each H-tree net, and the share of trunk wire off the trunk's layers. Nets into
# the clock pins of banks and registers are leaves, listed apart; the rest are the trunk.
proc report_trunk_layers {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set off 0
  set channel [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {![string match htree* [$net getName]]} continue
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![regexp {^(BUF|ICG)} [[[$term getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    set lengths [net_layer_lengths $net]
    set ndr [$net getNonDefaultRule]
    puts $channel [format "%-36s %-5s %-12s %s" [$net getName] [expr {$leaf ? "leaf" : "trunk"}] \
      [expr {$ndr eq "NULL" ? "none" : [$ndr getName]}] \
      [join [lmap {layer length} $lengths {format "%s %.0f" $layer [expr {$length / double($dbu)}]}] ", "]]
    if {$leaf} continue
    dict for {layer length} $lengths {
      incr total $length
      if {$layer ni $::clock_trunk_layers} {
        incr off $length
      }
    }
  }
  set share [expr {$total ? 100.0 * $off / $total : 0.0}]
  puts $channel [format "trunk wire off %s: %.1f%% of %.0f um" $::clock_trunk_layers $share [expr {$total / double($dbu)}]]
  close $channel
  puts [format "trunk wire off %s: %.1f%% of %.0f um" $::clock_trunk_layers $share [expr {$total / double($dbu)}]]
}

# OVERFLOW
# The router keeps the congested places of its last route as markers of the database; the count goes to
# route_overflow.txt for the routing gate.
proc clear_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc overflow_count {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

proc report_overflow {} {
  set markers [overflow_count]
  set worst 0
  if {$markers && [file exists $::reports/route_congestion.rpt]} {
    set channel [open $::reports/route_congestion.rpt]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      set worst [expr {max($worst, $tracks)}]
    }
    close $channel
  }
  set channel [open $::reports/route_overflow.txt w]
  puts $channel "$markers $worst"
  close $channel
  puts "global route: $markers congested places, at most $worst tracks over"
}

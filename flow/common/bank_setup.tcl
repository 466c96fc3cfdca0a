# The router's own commands stand in the tools' folder.
source [file join $::env(FLOW_DIR) .. tools layout_hooks.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc bank_library_files {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set corner_tag [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      [glob $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]
  }
  foreach macro $::env(BANK_MACROS) {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# LIBRARIES
proc bank_read_libraries {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(BANK_MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  set corners [env_or BANK_CORNERS [env_or BANK_CORNER ss]]
  if {[llength $corners] == 1} {
    foreach file [bank_library_files $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [bank_library_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# TIMING SET-UP
# Clock wires are estimated on M5, where the trunks run, instead of the platform's average.
proc bank_read_constraints {} {
  read_sdc $::env(BANK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(BANK_DONT_USE)
}

# The grade set-up, read with the constraints, names the layers of the clock trunks.
proc bank_set_layers {} {
  set trunk [join [list [lindex $::clock_trunk_layers 0] [lindex $::clock_trunk_layers end]] -]
  set_routing_layers -signal $::env(BANK_SIGNAL_LAYERS) -clock $trunk
}

proc bank_open {stage} {
  bank_read_libraries
  read_db $::env(BANK_BUILD)/$stage.odb
  bank_read_constraints
  bank_set_layers
}

# TREE-RELATIVE BUDGETS
# The port budgets count from the registers' mean clock arrival, which the constraints can
# only measure once the clock is propagated over estimated or extracted wires. A stage
# behind the tree therefore reads them first as before the tree, times its wires, and reads
# them again with the tree marked as built. The new output loads need the wires timed again.
proc bank_follow_tree {parasitics} {
  set_propagated_clock [all_clocks]
  bank_time_wires $parasitics
  set ::clock_tree_built 1
  read_sdc $::env(BANK_SDC)
  set_propagated_clock [all_clocks]
  bank_time_wires $parasitics
}

proc bank_time_wires {parasitics} {
  switch $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      tool_extract_for_timing
    }
    default {
      error "no parasitics of kind $parasitics"
    }
  }
}

proc bank_save {stage} {
  write_db $::env(BANK_BUILD)/$stage.odb
  write_def $::env(BANK_BUILD)/$stage.def
}

# REPAIR EXCLUSIONS
# Setup from the ports in BANK_REPAIR_SKIP misses by more than any layout can recover and is
# fixed in the RTL, so repair leaves it alone instead of filling the die with buffers. Hold
# on those paths is still repaired.
proc bank_repair_skip {} {
  set ports [get_ports -quiet -filter "direction == input" [env_or BANK_REPAIR_SKIP ""]]
  if {[llength $ports]} {
    set_false_path -setup -from $ports
    puts "Repair: setup from [llength $ports] ports is left to the RTL"
  }
  return $ports
}

# PORT BUFFERS
# An input that reaches logic before any register gets a buffer of its own at the pin, which
# sign-off asks of every switching port. It comes after the last repair, which could take it out.
proc bank_buffer_inputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set name [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
      set pin [lindex [$bterm getBPins] 0]
      set box [$pin getBBox]
      set dbu [$block getDefUnits]
      insert_buffer -buffer_cell $::env(BANK_PORT_BUFFER) -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 1.0}]] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port
      incr added
    }
  }
  puts "Ports: $added inputs get a buffer at the pin"
}

proc bank_repair_restore {ports} {
  if {[llength $ports]} {
    unset_path_exceptions -setup -from $ports
  }
}

# REPORTS
# Worst setup and hold slack of each corner in a session that holds several.
proc bank_corner_slack {corner delay} {
  set file $::env(BANK_BUILD)/reports/corner_slack.txt
  report_checks -corner $corner -path_delay $delay -format end -group_path_count 1 -digits 1 > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  file delete $file
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc bank_report_corners {stage} {
  set line "Timing at $stage:"
  foreach corner [env_or BANK_CORNERS [env_or BANK_CORNER ss]] {
    append line " $corner setup [bank_corner_slack $corner max] hold [bank_corner_slack $corner min];"
  }
  append line [format " tns setup %.1f hold %.1f" [total_negative_slack -max] [total_negative_slack -min]]
  puts $line
  set channel [open $::env(BANK_BUILD)/reports/$stage.corners.rpt w]
  puts $channel $line
  close $channel
}

proc bank_report_timing {stage} {
  set report $::env(BANK_BUILD)/reports/$stage.timing.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

proc bank_report_cells {stage} {
  report_design_area
  report_cell_usage -verbose -file $::env(BANK_BUILD)/reports/$stage.cells.json \
    > $::env(BANK_BUILD)/reports/$stage.cells.rpt
}

# CELL COUNTS BY KIND
# Cells of the synthesized netlist are told apart from those that placement and the tree
# added by the list of names written at the floorplan. Clock cells are the tree's buffers,
# the gate copies and the macros' clock drivers and feeds.
proc bank_write_netlist_names {} {
  set channel [open $::env(BANK_BUILD)/reports/synth_instances.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [$inst getName]
  }
  close $channel
}

proc bank_count_cells {stage} {
  set channel [open $::env(BANK_BUILD)/reports/synth_instances.txt r]
  set synthesized [dict create]
  foreach name [split [read $channel] "\n"] {
    dict set synthesized $name 1
  }
  close $channel

  set counts [dict create synthesized 0 scan 0 macros 0 physical 0 repeaters 0 clock 0 hold 0 other 0 slvt 0 logic 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
      dict incr counts physical
      continue
    }
    dict incr counts logic
    if {[string match *_SL $cell]} {
      dict incr counts slvt
    }
    if {[string match SDFH* $cell]} {
      dict incr counts scan
    }
    if {[dict exists $synthesized $name]} {
      dict incr counts synthesized
    } elseif {[regexp {^(clkbuf|clkload|cts|clock_)|_copy[0-9]+$|_clock_driver$|_feed$} $name]} {
      dict incr counts clock
    } elseif {[regexp {^hold} $name]} {
      dict incr counts hold
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      dict incr counts repeaters
    } else {
      dict incr counts other
    }
  }
  set line "Cells at $stage:"
  dict for {kind count} $counts {
    append line " $kind $count"
  }
  append line [format " slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts logic])}]]
  puts $line
  set channel [open $::env(BANK_BUILD)/reports/$stage.kinds.rpt w]
  puts $channel $line
  close $channel
}

# Insertion is the latest derated arrival at any register or macro clock pin, and skew the
# spread of those late arrivals.
proc bank_report_clock_tree {stage} {
  set latest ""
  set earliest ""
  set first ""
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late < -1e6} {
      continue
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$first eq "" || $late < $first} {
      set first $late
      set first_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  set line [format "Clock tree at %s, corner %s: insertion %.1f ps (%s), earliest late %.1f ps (%s), skew %.1f ps, earliest early %.1f ps" \
    $stage [env_or BANK_CORNER ss] $latest $latest_pin $first $first_pin [expr {$latest - $first}] $earliest]
  if {[info commands clock_report_stages] ne ""} {
    set register_latest ""
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"] {
      set late [get_property $pin arrival_max_rise]
      if {[string match *fakeram* [get_property [get_property $pin instance] ref_name]] || $late eq "" || $late < -1e6} {
        continue
      }
      if {$register_latest eq "" || $late > $register_latest} {
        set register_latest $late
        set register_pin [get_full_name $pin]
      }
    }
    append line "\n" [clock_report_stages $register_pin]
    if {$register_pin ne $latest_pin} {
      append line "\n" [clock_report_stages $latest_pin]
    }
  }
  puts $line
  set report $::env(BANK_BUILD)/reports/$stage.clock.[env_or BANK_CORNER ss].rpt
  set channel [open $report w]
  puts $channel $line
  close $channel
  report_clock_skew -digits 1 >> $report
  report_check_types -max_slew -violators >> $report
}

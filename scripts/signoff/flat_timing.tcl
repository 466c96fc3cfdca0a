source [file join [file dirname [info script]] own_setup.tcl]

# DERATES
# Aging of 7% late and 3% early on every cell delay, on top of 5% OCV, and of 10% OCV on the typical-only
# SRAM views.
set ::own_cell_derate {late 1.12 early 0.92}
set ::own_sram_derate {late 1.17 early 0.87}

# The design-wide derates of the written constraints, for each side and kind, and those of the SRAM cells.
# A derate that names -rise, -fall, -clock or -data covers only part of the paths and is not counted.
proc own_derates_in_force {sdc} {
  set found {}
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_timing_derate\s+(.*)$} $line -> words]} {
      continue
    }
    if {[regexp -- {-(rise|fall|clock|data)\M} $words]} {
      continue
    }
    regexp -- {-(early|late)\s+([0-9.]+)} $words -> side value
    set kinds {}
    foreach kind {cell net} {
      if {[string match "*-${kind}_delay*" $words]} {
        lappend kinds $kind
      }
    }
    if {![llength $kinds]} {
      set kinds {cell net}
    }
    set object design
    regexp {get_lib_cells\s+\{?([^\]\}]+)} $words -> object
    foreach kind $kinds {
      dict set found $kind/$side/[lindex [split [string trim $object] /] end] $value
    }
  }
  close $channel
  return $found
}

# Raw arc delays between two pins of a cell, as {from_edge to_edge delay adjusted} from report_dcalc. The
# router's timer lowers the early delay of a gate whose inputs can switch together, so such an arc is marked,
# since its raw delay is not the one that the path uses.
proc own_arc_delays {from to side} {
  with_output_to_variable text {
    report_dcalc -from $from -to $to -$side -digits 5
  }
  set arcs {}
  set edges {}
  foreach line [split $text \n] {
    if {[regexp {^\S+ ([\^v]) -> \S+ ([\^v])\s*$} $line -> rise_from rise_to]} {
      set edges [list $rise_from $rise_to]
    } elseif {[regexp {^Delay = (-?[0-9.]+)} $line -> delay] && [llength $edges]} {
      lappend arcs [concat $edges $delay 0]
      set edges {}
    } elseif {[string match "Inputs that switch together*" $line] && [llength $arcs]} {
      lset arcs end 3 1
    }
  }
  return $arcs
}

proc own_factor {pin side} {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    return [dict get $::own_sram_derate $side]
  }
  return [dict get $::own_cell_derate $side]
}

proc own_matches {increment delay factor} {
  expr {abs($increment - $delay * $factor) <= max(0.02, 0.003 * abs($delay * $factor))}
}

# A data arc passes when its increment on the path is one of its raw delays times the factor. One whose raw
# delays were all adjusted for inputs that switch together is left out if it does not match.
proc own_check_data_arc {from to increment side} {
  set factor [own_factor $to $side]
  set judged 0
  foreach arc [own_arc_delays $from $to [expr {$side eq "late" ? "max" : "min"}]] {
    if {[own_matches $increment [lindex $arc 2] $factor]} {
      return ""
    }
    if {![lindex $arc 3]} {
      set judged 1
    }
  }
  if {!$judged} {
    return skip
  }
  return [format "%s -> %s: %.3f ps is no raw delay times %.2f" [get_full_name $from] [get_full_name $to] \
    $increment $factor]
}

# A clock arc is checked late and early, on both edges, from the arrivals at its pins. A cell with conditional
# arcs has several raw delays for one pair of edges, and one of them must match.
proc own_check_clock_arc {from to} {
  set name {^ rise v fall}
  foreach side {late early} property {max min} {
    set factor [own_factor $to $side]
    set delays {}
    foreach arc [own_arc_delays $from $to $property] {
      lassign $arc edge_from edge_to delay adjusted
      dict lappend delays "$edge_from $edge_to" $delay
    }
    dict for {edges candidates} $delays {
      lassign $edges edge_from edge_to
      set in [get_property $from arrival_${property}_[dict get $name $edge_from]]
      set out [get_property $to arrival_${property}_[dict get $name $edge_to]]
      if {![string is double -strict $in] || ![string is double -strict $out]} {
        continue
      }
      if {abs($in) > 1e6 || abs($out) > 1e6} {
        continue
      }
      set matched 0
      foreach delay $candidates {
        if {[own_matches [expr {$out - $in}] $delay $factor]} {
          set matched 1
        }
      }
      if {!$matched} {
        return [format "%s -> %s %s: %.3f ps is none of %s ps times %.2f" [get_full_name $from] [get_full_name $to] \
          $side [expr {$out - $in}] $candidates $factor]
      }
    }
  }
  return ""
}

proc own_pairs {pins} {
  set pairs {}
  foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
    if {[get_property $from direction] eq "input" && [get_property $to direction] eq "output" &&
        [get_property $from instance] eq [get_property $to instance] && ![get_property $from is_hierarchical]} {
      lappend pairs [list $from $to]
    }
  }
  return $pairs
}

# Every cell arc of a path's data, launch clock and capture clock carries the derate of its side.
proc own_check_path {end side} {
  set faults {}
  set arcs 0
  set data {}
  foreach point [get_property $end points] {
    lappend data [list [get_property $point pin] [get_property $point arrival]]
  }
  foreach from $data to [lrange $data 1 end] {
    if {$to eq ""} {
      break
    }
    lassign $from from_pin from_arrival
    lassign $to to_pin to_arrival
    if {[llength [own_pairs [list $from_pin $to_pin]]]} {
      incr arcs
      lappend faults [own_check_data_arc $from_pin $to_pin [expr {$to_arrival - $from_arrival}] $side]
    }
  }
  set data_pins [lmap entry $data {lindex $entry 0}]
  set launch {}
  foreach pin [lreverse [[$end path] pins]] {
    if {$pin ni $data_pins} {
      lappend launch $pin
    }
  }
  # A path under a maximum delay from a port has no capture clock path.
  set capture {}
  set target [$end target_clk_path]
  if {$target ne "" && $target ne "NULL"} {
    set capture [lreverse [$target pins]]
  }
  foreach clock_pins [list $launch $capture] {
    foreach pair [own_pairs $clock_pins] {
      incr arcs
      lappend faults [own_check_clock_arc {*}$pair]
    }
  }
  set skipped [llength [lsearch -all -exact $faults skip]]
  return [list [expr {$arcs - $skipped}] $skipped [lsearch -all -inline -not -regexp $faults {^(skip)?$}]]
}

own_run flat_timing {
  set mode [own_env OWN_MODE]
  set corner [own_env OWN_CORNER]
  set ::own_name flat/$mode/$corner

  # FLAT DESIGN
  # The top's netlist with every bank's netlist below it, each bank's parasitics read at its instance.
  own_read_corner $corner
  own_read_kit_lefs
  read_verilog [own_file [own_env OWN_TOP_NETLIST]]
  read_verilog [own_file [own_env OWN_BANK_NETLIST]]
  link_design -hier llc_top
  own_read_constraints llc_top $mode
  read_spef [own_file [own_env OWN_TOP_SPEF]]
  for {set bank 0} {$bank < 8} {incr bank} {
    read_spef -path u_bank$bank [own_file [own_env OWN_BANK_SPEF]]
  }

  own_check_annotation $::own_name

  # SLACK
  foreach side {setup hold} delay {max min} {
    set slack [worst_slack -$delay]
    # One path a group, worst first: without the sort the first group's path was named, such as an apb_clk
    # register at +11.8 ps where the worst, -50.2 ps, was an output port of clk (top run TP4).
    set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set where [expr {$end eq "" ? "" : ", at [get_full_name [get_property $end endpoint]]"}]
    own_at_least $::own_name/$side $slack 0 ps [format ", tns %.1f ps%s" [total_negative_slack -$delay] $where]
  }

  # DERATES IN FORCE
  set sdc [file join [own_env OWN_WORK] ${mode}_$corner.sdc]
  file mkdir [file dirname $sdc]
  write_sdc $sdc
  set found [own_derates_in_force $sdc]
  set bars [list design $::own_cell_derate]
  foreach sram $::own_srams {
    lappend bars $sram $::own_sram_derate
  }
  set misses {}
  foreach {key table} $bars {
    dict for {side bar} $table {
      set value [expr {[dict exists $found cell/$side/$key] ? [dict get $found cell/$side/$key] : "none"}]
      if {$value eq "none" || ($side eq "late" && $value < $bar) || ($side eq "early" && $value > $bar)} {
        lappend misses "$key $side $value (bar $bar)"
      }
    }
  }
  set text "cells 1.12 and 0.92, SRAMs 1.17 and 0.87, on clock and data"
  if {[llength $misses]} {
    set text "missing or weaker: [join $misses {, }]"
  }
  own_item [expr {![llength $misses]}] $::own_name/derate_settings $text

  # DERATES ON THE WORST PATHS
  set paths 5
  foreach side {late early} delay {max min} {
    set arcs 0
    set skipped 0
    set faults {}
    set ends [find_timing_paths -path_delay $delay -group_path_count $paths -endpoint_path_count 1]
    foreach end $ends {
      lassign [own_check_path $end $side] count count_skipped found_faults
      incr arcs $count
      incr skipped $count_skipped
      set faults [concat $faults $found_faults]
    }
    set text "[llength $faults] of $arcs cell arcs on the [llength $ends] worst $delay paths lack the derate"
    append text ", $skipped arcs of gates whose inputs switch together not judged"
    if {[llength $faults]} {
      append text ", first: [lindex $faults 0]"
    }
    own_item [expr {$arcs > 0 && ![llength $faults]}] $::own_name/derate_paths_$side $text
  }
}

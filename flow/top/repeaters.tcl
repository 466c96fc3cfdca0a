# SPINE REPEATERS
# Long nets get repeaters at a fixed pitch along an L-shaped path: along the spine at the height of the
# end that lies among the cells, then up or down at the bank pin or port. The sizer tunes them later.
# Nets shorter than two pitches, such as those within a slice at the east end, are left to repair_design:
# chained there, they put kept repeaters between the slice's gates. Loads near the driver stay on its net.
# A net whose far loads lie apart, or where a cell drives a port, is left to repair_design. A bank's pin that
# drives a port gets a chain: the far banks' scan outputs run the die's length to the west edge, and
# repair_design's chain of short BUFx12f hops missed there by 19.4 ps at SS (u_bank3/scan_out[7] to
# scan_out[7], top run TP9's sign-off).
proc terminal_xy {term} {
  if {[string match *dbBTerm* $term]} {
    return [lrange [$term getFirstPinLocation] 1 2]
  }
  return [lrange [$term getAvgXY] 1 2]
}

proc terminal_fixed {term} {
  if {[string match *dbBTerm* $term]} {
    return 1
  }
  return [[[$term getInst] getMaster] isBlock]
}

proc plan_repeaters {master long_master long_steps pitch cluster} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch_dbu [expr {round($pitch * $dbu)}]
  set cluster_dbu [expr {round($cluster * $dbu)}]
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if {[string match *dbBTerm* $term]} {
        set output [expr {[$term getIoType] eq "INPUT"}]
      } else {
        set output [$term isOutputSignal]
      }
      if {$output} {
        set driver $term
      } else {
        lappend loads $term
      }
    }
    set clock_net 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    if {$clock_net} continue
    if {$driver eq "" || ![llength $loads]} continue
    if {[llength [$net getBTerms]] && ![string match *dbBTerm* $driver] && ![terminal_fixed $driver]} continue
    lassign [terminal_xy $driver] x0 y0

    # Loads within one pitch of the driver stay on its net; the far ones must lie together.
    set far {}
    set xs {}
    set ys {}
    set fixed_load 0
    foreach load $loads {
      lassign [terminal_xy $load] x y
      if {abs($x - $x0) + abs($y - $y0) < $pitch_dbu} continue
      lappend far $load
      lappend xs $x
      lappend ys $y
      set fixed_load [expr {$fixed_load || [terminal_fixed $load]}]
    }
    if {![llength $far]} continue
    set xmin [tcl::mathfunc::min {*}$xs]
    set xmax [tcl::mathfunc::max {*}$xs]
    set ymin [tcl::mathfunc::min {*}$ys]
    set ymax [tcl::mathfunc::max {*}$ys]
    if {$xmax - $xmin > $cluster_dbu || $ymax - $ymin > $cluster_dbu} continue
    set x1 [expr {($xmin + $xmax) / 2}]
    set y1 [expr {($ymin + $ymax) / 2}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int($length / $pitch_dbu)}]
    if {$steps < 2} continue

    # Bend at the fixed end: the along-spine leg runs at the height of the cells' end.
    if {[terminal_fixed $driver] && !$fixed_load} {
      set bend [list $x0 $y1]
    } else {
      set bend [list $x1 $y0]
    }
    # A bank's output pins are weak, so a chain from one starts right at the pin. Started beside every
    # driver, the first repeaters crowded the strips and global routing left 75 places over capacity.
    set start [expr {[terminal_fixed $driver] && ![string match *dbBTerm* $driver] ? 0 : 1}]
    set points {}
    for {set step $start} {$step < $steps + $start} {incr step} {
      set distance [expr {$step * $length / double($steps + $start)}]
      set first [expr {abs([lindex $bend 0] - $x0) + abs([lindex $bend 1] - $y0)}]
      if {$distance <= $first} {
        set share [expr {$first > 0 ? $distance / $first : 0}]
        lappend points [list [expr {$x0 + ([lindex $bend 0] - $x0) * $share}] [expr {$y0 + ([lindex $bend 1] - $y0) * $share}]]
      } else {
        set rest [expr {$length - $first}]
        set share [expr {($distance - $first) / $rest}]
        lappend points [list [expr {[lindex $bend 0] + ($x1 - [lindex $bend 0]) * $share}] [expr {[lindex $bend 1] + ($y1 - [lindex $bend 1]) * $share}]]
      }
    }

    # Chain from the driver: each repeater drives the next, the last one the loads.
    set name [$net getName]
    set input $net
    foreach term $far {
      $term disconnect
    }
    set chain_master [expr {$steps >= $long_steps ? $long_master : $master}]
    set index 0
    foreach point $points {
      set inst [odb::dbInst_create $block $chain_master spine_rep_${nets}_$index]
      $inst setLocation [expr {round([lindex $point 0]) - [$chain_master getWidth] / 2}] [expr {round([lindex $point 1])}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      set input [odb::dbNet_create $block spine_rep_net_${nets}_$index]
      [$inst findITerm Y] connect $input
      incr index
      incr count
    }
    foreach term $far {
      $term connect $input
    }
    incr nets
  }
  puts "spine repeaters: $count on $nets nets, [$master getName] every $pitch um, [$long_master getName] on chains of $long_steps or more"
}

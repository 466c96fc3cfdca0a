set checkpoint 3_place.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# TREE CELLS AND SEGMENTS
# Extraction prices the trunk wire at the least width's resistance, about 11.7 ohm/um on M6, whatever rule it
# is routed with. Segments of 160 um then reached 93 ps of slew at the slow corner and the 300 um taps 250 ps,
# so no segment of a BUFx16f SLVT chain runs over 105 um, which keeps slew near 50 ps.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set segment_limit 105.0

# GEOMETRY FROM THE FLOORPLAN
set clock_port [$block findBTerm clk]
lassign [lrange [$clock_port getFirstPinLocation] 1 2] root_x root_y
set root_x [um $root_x]
set root_y [um $root_y]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_bank"} continue
  lassign [lrange [[$inst findITerm clk] getAvgXY] 1 2] x y
  dict lappend columns [format %.3f [um $x]] [list [$inst findITerm clk] [um $y]]
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "expected the banks' clock pins in four columns, found [llength $column_x]"
}

# TREE BUILDING
# A branch starts with a buffer at its node and is repeated at equal steps up to its end, so that
# branches of one level have equal wire and stage count.
set tree_nets {}
proc tree_buffer {name input x y {master ""}} {
  if {$master eq ""} {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::tree_nets $output
  return $output
}

proc branch {name input x0 y0 x1 y1 {limit ""} {master ""} {steps ""}} {
  if {$limit eq ""} {
    set limit $::segment_limit
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$steps eq ""} {
    set steps [expr {max(1, int(ceil($length / $limit)))}]
  }
  set net $input
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [tree_buffer ${name}_$step $net $x $y $master]
  }
  return $net
}

# SINKS
# The banks' clock pins and every top register leave the port's net; the port then feeds the root alone.
set clock_net [$clock_port getNet]
set top_registers {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    $term disconnect
  } else {
    lappend top_registers $term
    $term disconnect
  }
}

# TRUNK
# From the west-edge pin along the middle of the spine to the middle of the bank columns.
set middle_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set pair_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set trunk [branch htree_trunk $clock_net [expr {$root_x + 2.0}] $root_y $middle_x $root_y]

# FIRST SPLIT: WEST AND EAST HALVES
set pair_nets {}
foreach side {west east} x $pair_x {
  lappend pair_nets [branch htree_${side} $trunk $middle_x $root_y $x $root_y]
}

# SECOND SPLIT: BANK COLUMNS
# Each column ends on a node buffer in the middle of the spine, which drives the two legs up and down. With
# the legs on the last segment's net, that net ran 320 um and the edge buffers saw 170 to 200 ps of slew.
set column_nets {}
foreach pair {0 1} {
  foreach half {0 1} {
    set column [expr {2 * $pair + $half}]
    set x [lindex $column_x $column]
    set net [branch htree_column$column [lindex $pair_nets $pair] [lindex $pair_x $pair] $root_y $x $root_y]
    lappend column_nets [tree_buffer htree_column${column}_node $net $x $root_y]
  }
}

# LEAVES: UP AND DOWN TO THE BANK PINS
# The last buffer sits at the bank's edge, so that the 80 um up or down belong to the column's net and take
# M7 at the trunk's width. With the buffer in the middle of the spine, the net into the bank's clock pin
# counted as a leaf and took M3 or M5 at the least width.
foreach x $column_x net $column_nets column {0 1 2 3} {
  foreach sink [dict get $columns [format %.3f $x]] {
    lassign $sink term y
    set side [expr {$y > $root_y ? "north" : "south"}]
    set edge_y [expr {$y > $root_y ? $y - 2.0 : $y + 2.0}]
    $term connect [tree_buffer htree_column${column}_$side $net $x $edge_y]
  }
}

# REGISTER GROUPS
# Registers are sorted by quarters of the die's width: the west strip, the east strip and the few between.
set die_width [um [[$block getDieArea] dx]]
set groups {west {} middle {} east {}}
foreach term $top_registers {
  set x [um [lindex [$term getAvgXY] 1]]
  set side [expr {$x < $die_width / 4 ? "west" : $x > 3 * $die_width / 4 ? "east" : "middle"}]
  dict lappend groups $side $term
}

# LOCAL TREES
# Below each tap the registers get a tree built here from their places, in place of the tree builder's five
# to seven levels, which put the top's registers 180 to 255 ps after the banks' clock pins. The group is cut
# into halves and those into equal parts by x and y, with one buffer for each, and each part into leaf
# buffers of up to 24 registers or 8 clock gates. The gates drive leaf buffers of their own. Gates straight
# on the part buffers took those to 350 ps of slew.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf_names {}
set node_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set register_group 24
set gate_group 8
set local_levels 1

proc center {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [lrange [$term getAvgXY] 1 2] tx ty
    set x [expr {$x + $tx}]
    set y [expr {$y + $ty}]
  }
  return [list [um [expr {$x / [llength $terms]}]] [um [expr {$y / [llength $terms]}]]]
}

# Splits terms into about count parts of equal size: columns by x, then rows by y in each.
proc split_terms {terms count} {
  set xs [lmap term $terms {lindex [$term getAvgXY] 1}]
  set ys [lmap term $terms {lindex [$term getAvgXY] 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, min($count, round(sqrt($count * double($width) / $height))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set parts {}
  set by_x [lsort -integer -index 0 [lmap term $terms {list [lindex [$term getAvgXY] 1] $term}]]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $by_x [expr {$c * [llength $by_x] / $columns}] [expr {($c + 1) * [llength $by_x] / $columns - 1}]]
    set by_y [lsort -integer -index 0 [lmap entry $column {list [lindex [[lindex $entry 1] getAvgXY] 2] [lindex $entry 1]}]]
    for {set r 0} {$r < $rows} {incr r} {
      set part [lmap entry [lrange $by_y [expr {$r * [llength $by_y] / $rows}] [expr {($r + 1) * [llength $by_y] / $rows - 1}]] {lindex $entry 1}]
      if {[llength $part]} {
        lappend parts $part
      }
    }
  }
  return $parts
}

proc is_gate {term} {
  return [string match ICG* [[[$term getInst] getMaster] getName]]
}

proc leaves {name net terms size} {
  set index 0
  foreach part [split_terms $terms [expr {int(ceil([llength $terms] / double($size)))}]] {
    set leaf [tree_buffer ${name}_leaf[incr index] $net {*}[center $part] $::leaf_master]
    lappend ::leaf_names ${name}_leaf$index
    foreach term $part {
      $term connect $leaf
    }
  }
}

proc local_tree {name net terms levels fanout} {
  if {$levels == 0} {
    set registers {}
    set gates {}
    foreach term $terms {
      if {[is_gate $term]} {
        lappend gates $term
        set inst [$term getInst]
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$gated_net eq "NULL"} continue
        set gated [lmap load [$gated_net getITerms] {
          if {[$load isInputSignal]} {set load} else continue
        }]
        foreach load $gated {
          $load disconnect
        }
        # The gate moves to the middle of its registers: left where the placer put it, its output ran up to
        # 120 um to the leaf buffers and the repair's slew buffers on that net made its 48 port registers
        # 130 ps late.
        if {[llength $gated]} {
          lassign [center $gated] gate_x gate_y
          set master [$inst getMaster]
          $inst setLocation [expr {[dbu $gate_x] - [$master getWidth] / 2}] [expr {[dbu $gate_y] - [$master getHeight] / 2}]
        }
        $gated_net setSigType CLOCK
        lappend ::tree_nets $gated_net
        leaves [$inst getName]_gclk $gated_net $gated $::register_group
      } else {
        lappend registers $term
      }
    }
    # Registers without a gate get a buffer level of their own in place of the gates' leaf buffers, so
    # that both kinds lie about equally deep.
    if {[llength $registers]} {
      set count [expr {int(ceil([llength $registers] / double($::register_group * $::gate_group)))}]
      set index 0
      foreach part [split_terms $registers $count] {
        set before [tree_buffer ${name}_before[incr index] $net {*}[center $part] $::leaf_master]
        leaves ${name}_before$index $before $part $::register_group
      }
    }
    if {[llength $gates]} {
      leaves ${name}_gates $net $gates $::gate_group
    }
    return
  }
  set index 0
  foreach part [split_terms $terms $fanout] {
    set node [tree_buffer ${name}_[incr index] $net {*}[center $part] $::node_master]
    local_tree ${name}_$index $node $part [expr {$levels - 1}] $fanout
  }
}

# REGISTER TAPS
# Each group takes its clock from the node of the nearest bank column, at the depth of the banks' edge
# buffers, and runs to a buffer at its middle in segments of the trunk's length: the west strip from column 0, the east
# strip from column 3 and registers between them from the nearer inner column. Both strips so share every
# trunk buffer ahead of the node with the banks. Taken from the trunk's first buffer over 1,170 um of 300 um
# segments, the taps reached 250 ps of slew and put the west registers 60 ps ahead of the east ones.
proc chain {name input points master} {
  set net $input
  set index 0
  foreach point $points {
    set net [tree_buffer ${name}_[incr index] $net {*}$point $master]
  }
  return $net
}

proc tap_points {node_x target_x target_y} {
  set tap_y [expr {$::root_y + 3.0}]
  set length [expr {abs($target_x - $node_x) + abs($target_y - $tap_y)}]
  set stages [expr {max(1, int(ceil($length / $::segment_limit)))}]
  set points {}
  for {set i 1} {$i < $stages} {incr i} {
    lappend points [list [expr {$node_x + ($target_x - $node_x) * $i / double($stages)}] \
      [expr {$tap_y + ($target_y - $tap_y) * $i / double($stages)}]]
  }
  lappend points [list $target_x $target_y]
  return [list $length $points]
}

proc nearest_column {side x} {
  return [expr {$side eq "west" ? 0 : $side eq "east" ? 3 : $x < $::die_width / 2 ? 1 : 2}]
}

dict for {side terms} $groups {
  if {![llength $terms]} continue
  lassign [center $terms] target_x target_y
  set column [nearest_column $side $target_x]
  lassign [tap_points [lindex $column_x $column] $target_x $target_y] length points
  set fanout [expr {max(2, int(ceil(sqrt([llength $terms] / double($register_group)))))}]
  set parts [split_terms $terms 2]
  set spread 0.0
  foreach part $parts {
    lassign [center $part] x y
    set spread [expr {max($spread, abs($x - $target_x) + abs($y - $target_y))}]
  }

  # Halves further apart than a segment, such as the registers between the strips, get a tap each from
  # their nearer column: from one tap in the middle, their last legs reached 88 ps of slew.
  if {$spread > $segment_limit} {
    set half 0
    foreach part $parts {
      lassign [center $part] x y
      set part_column [nearest_column $side $x]
      lassign [tap_points [lindex $column_x $part_column] $x $y] part_length part_points
      incr half
      set tap [chain htree_tap_${side}${half} [lindex $column_nets $part_column] [lrange $part_points 0 end-1] $node_master]
      set last [tree_buffer htree_tap_${side}_end$half $tap {*}[lindex $part_points end] $node_master]
      local_tree htree_local_${side}_$half $last $part $local_levels [expr {max(2, ($fanout + 1) / 2)}]
      puts [format "local tree %s, half %d: %d registers and gates, tap of %.0f um in %d stages from column %d" \
        $side $half [llength $part] $part_length [llength $part_points] $part_column]
    }
    continue
  }

  set tap [chain htree_tap_$side [lindex $column_nets $column] $points $node_master]
  set half 0
  foreach part $parts {
    set last [tree_buffer htree_tap_${side}_end[incr half] $tap {*}[center $part] $node_master]
    local_tree htree_local_${side}_$half $last $part $local_levels [expr {max(2, ($fanout + 1) / 2)}]
  }
  puts [format "local tree %s: %d registers and gates, tap of %.0f um in %d stages from column %d, %d level of up to %d buffers" \
    $side [llength $terms] $length [llength $points] $column $local_levels $fanout]
}

# TRUNK WIRES
# Trunk nets route on M6 west-east and M7 north-south at 0.16 um, the widest step of the layers' width
# table short of 0.288, with twice the spacing. The local trees' nets above the leaves take the same rule:
# at the least width (12 ohm/um) their 100 to 300 um of wire cost 60 to 90 ps a level.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
foreach net $tree_nets {
  if {[string match *_leaf* [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach net $tree_nets {
  foreach term [$net getITerms] {
    if {[regexp {^htree_(trunk|west|east|column|tap)} [[$term getInst] getName]]} {
      [$term getInst] setPlacementStatus FIRM
    }
  }
}

# SKEW PADDING
# Gated registers still lie a clock gate deeper than the rest, and the strips' taps differ in length. The
# target is the arrival at the latest tenth of the leaf buffers, on placement estimates at the slow corner.
# Each leaf whose registers the edge reaches more than 10 ps ahead of it gets a small SLVT buffer in front,
# one a round.
set_propagated_clock [all_clocks]
set pad_master BUFx2_ASAP7_75t_SL
proc leaf_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach name $::leaf_names {
    set inst [$::block findInst $name]
    set values {}
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal] || [is_gate $term]} continue
      lappend values [get_property [get_pins [$term getName]] arrival_max_rise]
    }
    if {[llength $values]} {
      dict set arrivals $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $arrivals
}
set pads 0
set arrivals [leaf_arrivals]
set sorted [lsort -real [dict values $arrivals]]
set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
for {set round 0} {$round < 8} {incr round} {
  if {$round > 0} {
    set arrivals [leaf_arrivals]
    set sorted [lsort -real [dict values $arrivals]]
  }
  set padded 0
  dict for {name arrival} $arrivals {
    if {$target - $arrival <= 10.0} continue
    set inst [$block findInst $name]
    lassign [lrange [[$inst findITerm A] getAvgXY] 1 2] x y
    set pad [insert_buffer -buffer_cell $pad_master -load_pins [get_pins [$inst getName]/A] \
      -buffer_name htree_pad$pads -net_name htree_pad${pads}_net -location [list [um $x] [um $y]]]
    [[[$block findInst [get_full_name $pad]] findITerm Y] getNet] setSigType CLOCK
    incr pads
    incr padded
  }
  puts [format "skew padding, round %d: target %.1f ps, leaves from %.1f to %.1f, %d padded" \
    $round $target [lindex $sorted 0] [lindex $sorted end] $padded]
  if {!$padded} break
}
detailed_placement
global_connect
puts "H-tree: [llength $tree_nets] nets, [llength $top_registers] top registers and gates on the register taps, $pads pads"

write_db $results/4_htree.odb
write_def $results/4_htree.def

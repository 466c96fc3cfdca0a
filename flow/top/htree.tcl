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
# On the trunk rule below (M6 at 0.16 um, about 2.4 ohm/um), a BUFx16f SLVT chain at the slow corner,
# derated, takes 0.26 ps/um at a 200 um pitch with 54 ps of slew; at the least width it would take 0.44 ps/um
# at 100 um, which misses the 420 ps budget over 1,180 um. Segments of at most 180 um keep slew near 50 ps.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set segment_limit 180.0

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
proc tree_buffer {name input x y} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {[dbu $x] - [$::trunk_master getWidth] / 2}] [expr {[dbu $y] - [$::trunk_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::tree_nets $output
  return $output
}

proc branch {name input x0 y0 x1 y1 {limit ""}} {
  if {$limit eq ""} {
    set limit $::segment_limit
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $limit)))}]
  set net $input
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [tree_buffer ${name}_$step $net $x $y]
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
set column_nets {}
foreach pair {0 1} {
  foreach half {0 1} {
    set column [expr {2 * $pair + $half}]
    lappend column_nets [branch htree_column$column [lindex $pair_nets $pair] \
      [lindex $pair_x $pair] $root_y [lindex $column_x $column] $root_y]
  }
}

# LEAVES: UP AND DOWN TO THE BANK PINS
foreach x $column_x net $column_nets column {0 1 2 3} {
  foreach sink [dict get $columns [format %.3f $x]] {
    lassign $sink term y
    set side [expr {$y > $root_y ? "north" : "south"}]
    set leaf [branch htree_column${column}_$side $net $x $root_y $x $y]
    $term connect $leaf
  }
}

# REGISTER TAPS
# Each spine register group takes its clock from the trunk's end, as the first split does, over a branch
# of the same buffers to the middle of its strip. Its registers then sit as deep in wire and stages as the
# bank pins, the local tree below the tap taking the place of the last levels. The branch takes segments
# of up to 210 um, three for the 615 um to either end, one stage fewer than the banks' four after the split.
set tap_limit 210.0
set tap_nets {}
foreach side {west east} {
  set group [$block findGroup spine_$side]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set tap_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set tap_nets $side [branch htree_tap_$side $trunk $middle_x $root_y $tap_x $root_y $tap_limit]
}
# At each tap, one buffer feeds the free registers and one the clock gates. The gates' own small tree
# and the gate's delay then stand level with the free registers' deeper tree, so gated registers are
# clocked with the rest rather than a gate's delay and tree later.
set sink_nets {}
foreach side {west east} {
  lassign [lrange [[[lindex [[dict get $tap_nets $side] getITerms] 0] getInst] getLocation] 0 1] x y
  foreach kind {registers gates} {
    dict set sink_nets $side $kind [tree_buffer htree_tap_${side}_$kind [dict get $tap_nets $side] [um $x] [um $y]]
  }
}
set die_middle [um [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
foreach term $top_registers {
  lassign [lrange [$term getAvgXY] 1 2] x y
  set side [expr {[um $x] < $die_middle ? "west" : "east"}]
  set kind [expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? "gates" : "registers"}]
  $term connect [dict get $sink_nets $side $kind]
}

# TRUNK WIRES
# Trunk nets route on M6 west-east and M7 north-south at 0.16 um, the widest step of the layers' width
# table short of 0.288, with twice the spacing.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
set local_roots [concat {*}[lmap side {west east} {dict values [dict get $sink_nets $side]}]]
foreach net $tree_nets {
  if {$net in $local_roots} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach net $tree_nets {
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq [$trunk_master getName]} {
      [$term getInst] setPlacementStatus FIRM
    }
  }
}
global_connect
puts "H-tree: [llength $tree_nets] nets, [llength $top_registers] top registers on two taps"

write_db $results/4_htree.odb
write_def $results/4_htree.def

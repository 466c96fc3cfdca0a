proc clock_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Buffers of the tree below a net, found by walking from it through buffers alone.
proc clock_tree_buffers {root_net} {
  set buffers {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        lappend buffers $inst
        set out [clock_output $inst]
        if {[$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    set nets $next
  }
  return $buffers
}

proc clock_late {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc clock_mean_register_latency {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"] {
    if {[string match *fakeram* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && $late > -1e6} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# MACRO GATES ON THE TREE
# A gate is hung on the tree net whose arrival leaves just the gate's own delay to its
# macros before the registers' mean arrival, and of those on the nearest.
proc clock_hang_gates {gate_macros root_net dbu feed_master} {
  set block [ord::get_db_block]
  set target_mean [clock_mean_register_latency]
  set candidates {}
  foreach buffer [clock_tree_buffers $root_net] {
    set out [clock_output $buffer]
    set arrival [clock_late [$buffer getName]/[[$out getMTerm] getName]]
    lappend candidates [list [$out getNet] $arrival [clock_center $buffer]]
  }

  dict for {gate_name macros} $gate_macros {
    set gate [$block findInst $gate_name]
    set gate_arrival [clock_late $gate_name/CLK]
    set macro_arrival 0.0
    foreach macro $macros {
      set macro_arrival [expr {max($macro_arrival, [clock_late $macro/clk])}]
    }
    set own_delay [expr {$macro_arrival - $gate_arrival}]
    set target [expr {$target_mean - $own_delay}]

    lassign [clock_center $gate] gx gy
    set best $root_net
    set best_cost ""
    foreach candidate $candidates {
      lassign $candidate net arrival center
      if {$arrival > $target} {
        continue
      }
      lassign $center cx cy
      set distance [expr {double(abs($cx - $gx) + abs($cy - $gy)) / $dbu}]
      set cost [expr {($target - $arrival) + 0.25 * $distance}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $best
    # The gate stays by its macros and a buffer half way from the driver of its net takes
    # the long run in two, which one stage alone drives too slowly for the clock's slew limit.
    if {$best ne $root_net} {
      lassign [clock_center [[clock_output_of_net $best] getInst]] dx dy
      set feed [clock_driver_for $feed_master [regsub -all {[^A-Za-z0-9_]+} $gate_name _]_feed [list $gate_clock] $best]
      $feed setLocation [expr {($gx + $dx) / 2}] [expr {($gy + $dy) / 2}]
    }
    puts [format "Clock: %s drives its macros %.1f ps after its clock pin, hung on %s for %.1f ps" \
      $gate_name $own_delay [$best getName] $target]
  }
}

proc clock_output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_loads_center {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# GATE SIZE AND PLACE
# A gate is sized to drive its own registers with no subtree, and stands at their middle,
# so that the tree below it is one net.
proc clock_place_gates {gates master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no clock gate cell $master_name"
  }
  foreach gate $gates {
    set loads [clock_loads [[$gate findITerm GCLK] getNet]]
    if {![llength $loads]} {
      continue
    }
    $gate swapMaster $master
    lassign [clock_loads_center $loads] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}

# MACRO CLOCK DRIVERS
# Each macro clock pin gets a driver of its own beside it, so that its gate sees small
# pin loads and no macro waits behind another on one long wire.
proc clock_macro_drivers {pins master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  foreach pin $pins {
    set macro [$pin getInst]
    set gate_net [$pin getNet]
    set base [regsub -all {[^A-Za-z0-9_]+} [$macro getName] _]
    set net [odb::dbNet_create $block ${base}_clock]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block $master ${base}_clock_driver]
    $pin disconnect
    $pin connect $net
    [$driver findITerm A] connect $gate_net
    [$driver findITerm Y] connect $net
    lassign [$pin getAvgXY] found x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend drivers $driver
  }
  return $drivers
}

# CLOCK NETS BY LEVEL
# Leaf nets reach a register or macro clock pin. Every other clock net is a trunk net,
# which gets the trunk's routing rule and layers.
proc clock_network_nets {root_net} {
  set found [list $root_net]
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set cell [$master getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $cell]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
            lappend found [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc clock_is_leaf_net {net} {
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      return 1
    }
  }
  return 0
}

# STAGE DELAYS
# The clock path to one pin, stage by stage, from the arrivals at each cell's input and output.
proc clock_report_stages {pin_name} {
  set block [ord::get_db_block]
  set pins {}
  set pin [get_pins $pin_name]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set inst [get_property $driver instance]
    set pins [linsert $pins 0 [list $driver $pin]]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set clock_input ""
    foreach input $inputs {
      if {[lsearch {A CLK} [get_property $input lib_pin_name]] >= 0} {
        set clock_input $input
      }
    }
    if {$clock_input eq ""} {
      break
    }
    set pin $clock_input
  }
  set line "Clock path to $pin_name:"
  set previous 0.0
  foreach pair $pins {
    lassign $pair driver load
    set arrival [get_property $load arrival_max_rise]
    set cell [get_property [get_property $driver instance] ref_name]
    append line [format "\n  %-28s %7.1f ps  (+%.1f) slew %.1f" $cell $arrival [expr {$arrival - $previous}] \
      [get_property $load slew_max_rise]]
    set previous $arrival
  }
  return $line
}

# GROUPS BY LOCATION
# Recursive bisection of pins at the median along the longer side, until each group loads
# its driver with at most the given capacitance and spans at most the given length, so that
# every driver of a level sees about the same load. The wire of a group is estimated from
# its half perimeter, which a Steiner tree exceeds by about half the root of the pin count.
set clock_wire_capacitance [env_or BANK_CLOCK_WIRE_CAPACITANCE 0.2]
proc clock_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc clock_pin_capacitance {iterm} {
  set key [[$iterm getInst] getMaster]/[[$iterm getMTerm] getName]
  if {![info exists ::clock_pin_capacitance($key)]} {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    set lib_pin [get_lib_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
    set ::clock_pin_capacitance($key) [get_property $lib_pin capacitance]
  }
  return $::clock_pin_capacitance($key)
}

proc clock_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc clock_span {iterms} {
  lassign [clock_box $iterms] x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0) / double([[ord::get_db_block] getDefUnits])}]
}

proc clock_groups {iterms capacitance_limit span_limit} {
  set pending [list $iterms]
  set groups {}
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set load 0.0
    foreach iterm $group {
      set load [expr {$load + [clock_pin_capacitance $iterm]}]
    }
    lassign [clock_box $group] x0 y0 x1 y1
    set perimeter [expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDefUnits])}]
    set load [expr {$load + $::clock_wire_capacitance * $perimeter * max(1.0, 0.5 * sqrt([llength $group]))}]
    if {[llength $group] < 2 || ($load <= $capacitance_limit && [clock_span $group] <= $span_limit)} {
      lappend groups $group
      continue
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set keyed [lmap iterm $group { list [lindex [clock_pin_point $iterm] $axis] $iterm }]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# A new cell at the middle of the pins that it will drive, on a net of its own.
proc clock_driver_for {master_name name loads input_net {input_pin A} {output_pin Y}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set driver [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$driver findITerm $input_pin] connect $input_net
  [$driver findITerm $output_pin] connect $net
  lassign [clock_loads_center $loads] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return $driver
}

# GATE COPIES
# A gate whose registers load or spread it beyond the leaf limits is copied once for each
# further group of its registers by location. Every copy shares the clock, enable and test
# enable.
proc clock_clone_gates {gates capacitance_limit span_limit inputs} {
  set clones 0
  set advanced {}
  foreach gate $gates {
    set loads [clock_loads [[$gate findITerm GCLK] getNet]]
    lassign [clock_split_inputs $loads $inputs] captures others
    set groups {}
    foreach part [list $others $captures] {
      if {[llength $part]} {
        set groups [concat $groups [clock_groups $part $capacitance_limit $span_limit]]
      }
    }
    if {![llength $others]} {
      lappend advanced $gate
    }
    lassign [clock_loads_center [lindex $groups 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
      set name [$gate getName]_copy[incr index]
      set clone [clock_driver_for [[$gate getMaster] getName] $name $group [[$gate findITerm CLK] getNet] CLK GCLK]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      if {[lsearch -exact $captures [lindex $group 0]] >= 0} {
        lappend advanced $clone
      }
      incr clones
    }
  }
  puts "Clock: [llength $gates] gates and $clones copies"
  return $advanced
}

# UNGATED REGISTERS
# Registers straight on the clock port get a buffer in place of a gate for each group by
# location, so that every register sits at the same depth of the tree.
proc clock_ungated_drivers {clock_net master_name capacitance_limit span_limit inputs} {
  set loads {}
  foreach iterm [clock_loads $clock_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend loads $iterm
    }
  }
  set advanced {}
  set index 0
  lassign [clock_split_inputs $loads $inputs] captures others
  foreach part [list $others $captures] {
    if {![llength $part]} {
      continue
    }
    foreach group [clock_groups $part $capacitance_limit $span_limit] {
      set driver [clock_driver_for $master_name clock_ungated_[incr index] $group $clock_net]
      if {$part eq $captures} {
        lappend advanced $driver
      }
    }
  }
  puts "Clock: [llength $loads] ungated registers under $index buffers"
  return $advanced
}

# TRUNK
# Levels of buffers are built from the gates upwards. Each level groups the inputs of the
# level below by load and span, the span doubling at each level, until one group is left,
# whose driver is the root at the clock pin. Spans grow by the given factor a level.
proc clock_build_trunk {clock_net master_name capacitance_limit span_limit growth {early {}}} {
  set block [ord::get_db_block]
  set early_inputs [dict create]
  foreach driver $early {
    dict set early_inputs [$driver getName] 1
  }
  set loads {}
  set held {}
  foreach iterm [clock_loads $clock_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    # The macros' gates hang on the finished tree.
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && ([$gated getNet] eq "NULL" || ![llength [clock_loads [$gated getNet]]])} {
      continue
    }
    if {[dict exists $early_inputs [[$iterm getInst] getName]]} {
      lappend held $iterm
    } else {
      lappend loads $iterm
    }
  }
  set level 0
  set span $span_limit
  while {1} {
    incr level
    # Drivers of input registers join at the second level, one stage nearer the root.
    if {$level == 2} {
      lappend loads {*}$held
      set held {}
    }
    set groups [clock_groups $loads $capacitance_limit $span]
    # Where the last loads can't share one group within the limits, the root takes them all.
    if {[llength $groups] >= [llength $loads] && [llength $loads] <= 4} {
      set groups [list $loads]
    }
    if {[llength $groups] == 1} {
      set root [clock_driver_for $master_name clock_root [lindex $groups 0] $clock_net]
      set pin [lindex [[$block findBTerm [$clock_net getName]] getBPins] 0]
      set box [$pin getBBox]
      $root setLocation [$box xMin] [expr {[$box yMax] + 1000}]
      puts "Clock: root drives [llength [lindex $groups 0]] buffers of level [expr {$level - 1}]"
      clock_root_legs $root $master_name $::env(BANK_CLOCK_ROOT_LEG)
      break
    }
    set drivers {}
    set index 0
    foreach group $groups {
      lappend drivers [clock_driver_for $master_name clock_level${level}_[incr index] $group $clock_net]
    }
    puts "Clock: trunk level $level of [llength $drivers] buffers within $span um"
    set loads [lmap driver $drivers { $driver findITerm A }]
    set span [expr {$growth * $span}]
  }
}

# ROOT LEGS
# The root sits at the clock pin on the bank's edge and drives the top level's buffers near
# the middle: 123 and 135 um of trunk, whose far ends saw 120 to 136 ps of slew against the
# 60 ps limit (bank runs 22 and 25). Where a leg is longer than the limit (um), every leg
# gets a repeater at its middle, so that all of them keep the same number of stages.
proc clock_root_legs {root master_name limit} {
  if {$limit <= 0} {
    return
  }
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [clock_center $root] x0 y0
  set net [[$root findITerm Y] getNet]
  set legs [clock_loads $net]
  set longest 0
  foreach iterm $legs {
    lassign [clock_center [$iterm getInst]] x y
    set longest [expr {max($longest, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$longest <= $limit * $dbu} {
    return
  }
  set index 0
  foreach iterm $legs {
    set load [$iterm getInst]
    lassign [clock_center $load] x y
    set repeater [clock_driver_for $master_name clock_root_leg[incr index] [list $iterm] $net]
    set master [$repeater getMaster]
    $repeater setLocation [expr {round(($x0 + $x) / 2.0) - [$master getWidth] / 2}] \
      [expr {round(($y0 + $y) / 2.0) - [$master getHeight] / 2}]
    puts [format "Clock: repeater %s on the %.1f um leg from the root to %s" [$repeater getName] \
      [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] [$load getName]]
  }
}

# INPUT REGISTERS
# Registers in the pin bands that capture an input port. Their budget is the bank's share of
# the crossing less the clock's spread, and hold at the fast corner would fill it with delay
# cells, so their gates and buffers join the trunk one level nearer the root.
proc clock_input_registers {} {
  set found [dict create]
  foreach group [[ord::get_db_block] getGroups] {
    if {![string match *_pin_registers [$group getName]]} {
      continue
    }
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm D] eq "NULL"} {
        continue
      }
      # A register that also drives an output port stays at the mean, where its output
      # path wants it.
      set name [regsub -all {[][$]} [$inst getName] {\\&}]
      set drives_port 0
      foreach end [get_fanout -from [get_pins $name/QN] -endpoints_only -levels 6] {
        if {[string first / [get_full_name $end]] < 0} {
          set drives_port 1
        }
      }
      if {$drives_port} {
        continue
      }
      foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -levels 8] {
        if {[string first / [get_full_name $start]] < 0} {
          dict set found [$inst getName] 1
          break
        }
      }
    }
  }
  return $found
}

proc clock_split_inputs {iterms inputs} {
  set captures {}
  set others {}
  foreach iterm $iterms {
    if {[dict exists $inputs [[$iterm getInst] getName]]} {
      lappend captures $iterm
    } else {
      lappend others $iterm
    }
  }
  return [list $captures $others]
}

# IDLE BUFFERS
# A tree buffer left with nothing to drive goes, with its net.
proc clock_remove_idle_buffers {root_net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach buffer [clock_tree_buffers $root_net] {
      set out [clock_output $buffer]
      set net [$out getNet]
      if {$net ne "NULL" && [llength [clock_loads $net]]} {
        continue
      }
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
      break
    }
  }
  puts "Clock: $removed idle buffers removed"
}

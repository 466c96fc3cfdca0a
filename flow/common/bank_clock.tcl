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
proc clock_hang_gates {gate_macros root_net dbu} {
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

# PIN SIDES
# Every signal pin is on the bottom edge, which faces the spine: requests and responses
# on the west half, the clock in the middle, AXI4 on the east half. Spans are shares of
# the die width. Scan pins start here and move under their chains' ends once stitched.
set bank_pin_spans {
  request  {req_*}                            0.03 0.25
  response {rsp_*}                            0.25 0.47
  control  {rst_n bank_index* scan_* wb_error} 0.47 0.53
  axi      {axi_*}                            0.53 0.97
}

proc bank_die_width {} {
  set block [ord::get_db_block]
  return [expr {double([[$block getDieArea] dx]) / [$block getDefUnits]}]
}

proc bank_place_pins {} {
  set die_width [bank_die_width]
  set block [ord::get_db_block]
  foreach {group patterns from to} $::bank_pin_spans {
    set ports {}
    foreach port [get_ports -quiet $patterns] {
      set pins [[$block findBTerm [get_full_name $port]] getBPins]
      if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ne "FIRM"} {
        lappend ports $port
      }
    }
    if {[llength $ports]} {
      set_io_pin_constraint -pin_names $ports \
        -region [format "bottom:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
    }
  }
  place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

proc bank_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc bank_pin_flops_forward {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDFH*} [[$inst getMaster] getName]]} {
      if {$pin eq "D"} {
        lappend flops $inst
      }
    } elseif {$depth > 0} {
      # Through repeaters, and through the one gate of a load enable in front of a flop
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        if {[bank_is_repeater $inst]} {
          set flops [concat $flops [bank_pin_flops_forward [$out getNet] [expr {$depth - 1}]]]
        } elseif {[llength [[$out getNet] getITerms]] == 2} {
          set flops [concat $flops [bank_pin_flops_forward [$out getNet] 0]]
        }
      }
    }
  }
  return $flops
}

proc bank_pin_flops_backward {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {*DFF*} $master] || [string match {SDFH*} $master]} {
      return [list $inst]
    }
    if {$depth > 0 && [bank_is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [bank_pin_flops_backward [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return {}
}

proc bank_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# The logic from an input that no register captures at the pin, up to the registers it reaches
proc bank_pin_cone {net limit} {
  set cone [dict create]
  set nets [list $net]
  while {[llength $nets] && [dict size $cone] < $limit} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [bank_is_register $inst] || [dict exists $cone [$inst getName]]} {
          continue
        }
        dict set cone [$inst getName] $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $cone]
}

# PIN REGISTERS
# The bank keeps 20% of each crossing, so the registers behind each pin are fenced into a
# band along the bottom edge under its pins' span. The inputs that select a register's
# input directly bring their logic into the band too. The placer keeps all other cells out
# of a fence, so a band stays a few rows high.
proc bank_pin_register_regions {band_height cone_patterns capture_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die_width [bank_die_width]
  set core [$block getCoreArea]
  foreach {group patterns from to} $::bank_pin_spans {
    set members [dict create]
    foreach port [get_ports -quiet $patterns] {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      if {$net eq "NULL" || [string match scan_* [$bterm getName]]} {
        continue
      }
      # A pin whose value several registers take, such as the entries of a queue or the
      # beats of a line, brings them all into the band, up to the capture limit. Their
      # input paths have only the bank's 20% of the cycle, less the clock's spread.
      if {[$bterm getIoType] eq "INPUT"} {
        set found [bank_pin_flops_forward $net 3]
      } else {
        set found [bank_pin_flops_backward $net 3]
      }
      if {[llength $found] > $capture_limit} {
        set found {}
      }
      foreach pattern $cone_patterns {
        if {[string match $pattern [$bterm getName]]} {
          set found [concat $found [bank_pin_cone $net 4000]]
        }
      }
      foreach inst $found {
        dict set members [$inst getName] $inst
      }
    }
    if {[dict size $members] == 0} {
      continue
    }
    set region [odb::dbRegion_create $block ${group}_pin_registers]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
      [expr {max([$core xMin], int($from * $die_width * $dbu))}] [$core yMin] \
      [expr {min([$core xMax], int($to * $die_width * $dbu))}] [expr {[$core yMin] + int($band_height * $dbu)}]
    set fence [odb::dbGroup_create $region ${group}_pin_registers]
    dict for {name inst} $members {
      $fence addInst $inst
    }
    puts "Pins: [dict size $members] $group registers and cells fenced within $band_height um of their pins"
  }
}

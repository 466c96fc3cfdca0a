source [file join [file dirname [info script]] own_setup.tcl]

# Late (derated) arrival of the rising clock edge at each pin, by the pin's name.
proc own_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $late
  }
  if {![dict size $arrivals]} {
    error "no clock pins to measure"
  }
  return $arrivals
}

# Latest and earliest arrival, each with its pin.
proc own_spread {arrivals} {
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  return [list [lindex $ranked end] [lindex $ranked end-1] [lindex $ranked 1] [lindex $ranked 0]]
}

proc own_report_tree {name arrivals insertion skew sinks} {
  lassign [own_spread $arrivals] latest latest_pin earliest earliest_pin
  own_at_most $name/insertion $latest $insertion ps ", at $latest_pin, over [dict size $arrivals] $sinks"
  own_at_most $name/skew [expr {$latest - $earliest}] $skew ps \
    [format ", earliest %.1f ps at %s" $earliest $earliest_pin]
}

own_run insertion_skew {
  # The constraints set a variable named level for their grade set-up, so the level checked has its own name.
  set check_level [own_env OWN_LEVEL]
  set corner [own_env OWN_CORNER]
  set ::own_name $check_level/$corner
  own_read_corner $corner

  # LEVELS
  # A level is timed from its DEF and parasitics, the top with the bank's timing view. The flat design is the
  # top's netlist with every bank's netlist below it, and each bank's parasitics read at its instance.
  if {$check_level eq "flat"} {
    own_read_kit_lefs
    read_verilog [own_file [own_env OWN_TOP_NETLIST]]
    read_verilog [own_file [own_env OWN_BANK_NETLIST]]
    link_design -hier llc_top
    own_read_constraints llc_top func
    read_spef [own_file [own_env OWN_TOP_SPEF]]
    for {set bank 0} {$bank < 8} {incr bank} {
      read_spef -path u_bank$bank [own_file [own_env OWN_BANK_SPEF]]
    }
  } else {
    if {$check_level eq "llc_top"} {
      read_liberty [own_file [own_env OWN_BANK_LIB]]
    }
    own_read_layout $check_level [own_env OWN_DEF]
    own_read_constraints $check_level func
    read_spef [own_file [own_env OWN_SPEF]]
  }
  own_check_annotation $::own_name
  set sinks [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]

  # SHARES
  # 590 ps from clk to any flop or SRAM, split as 420 ps to each bank's clock pin and 160 ps inside the bank.
  # Skew within 100 ps overall, 50 ps inside a bank, 25 ps between bank clock pins and 25 ps between the
  # top's registers and the mean of the banks' registers.
  switch $check_level {
    llc_bank {
      own_report_tree $::own_name [own_arrivals $sinks] 160 50 "flop and SRAM clock pins"
    }
    llc_top {
      set bank_pins [own_arrivals [get_pins u_bank*/clk]]
      if {[dict size $bank_pins] != 8} {
        error "[dict size $bank_pins] bank clock pins, not 8"
      }
      own_report_tree $::own_name $bank_pins 420 25 "bank clock pins"
    }
    flat {
      set arrivals [own_arrivals $sinks]
      own_report_tree $::own_name $arrivals 590 100 "flop and SRAM clock pins"

      set bank_sum 0.0
      set bank_count 0
      set top {}
      dict for {pin late} $arrivals {
        if {[string match u_bank*/* $pin]} {
          set bank_sum [expr {$bank_sum + $late}]
          incr bank_count
        } else {
          dict set top $pin $late
        }
      }
      if {!$bank_count || ![dict size $top]} {
        error "$bank_count bank and [dict size $top] top clock pins"
      }
      set mean [expr {$bank_sum / $bank_count}]
      lassign [own_spread $top] top_latest top_latest_pin top_earliest top_earliest_pin
      own_at_most $::own_name/top_to_banks [expr {max($top_latest - $mean, $mean - $top_earliest)}] 25 ps \
        [format ", top registers %.1f to %.1f ps against the banks' mean %.1f ps" $top_earliest $top_latest $mean]
    }
    default {
      error "unknown level $check_level"
    }
  }
}

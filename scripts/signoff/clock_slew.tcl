source [file join [file dirname [info script]] own_setup.tcl]

own_run clock_slew {
  set level [own_env OWN_LEVEL]
  set mode [own_env OWN_MODE]
  set corner [own_env OWN_CORNER]
  set ::own_name $level/$mode/$corner
  set limit 60.0

  own_read_corner $corner
  if {$level eq "llc_top"} {
    read_liberty [own_file [own_env OWN_BANK_LIB]]
  }
  own_read_layout $level [own_env OWN_DEF]
  own_read_constraints $level $mode
  read_spef [own_file [own_env OWN_SPEF]]
  own_check_annotation $::own_name

  # Every pin of each clock's tree, from its port down to the register, SRAM and bank clock pins.
  set pins {}
  set sinks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lassign [own_clock_tree [get_full_name $source]] clock_pins clock_sinks
      lappend pins {*}$clock_pins
      lappend sinks {*}$clock_sinks
    }
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  set missing {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      lappend missing $name
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over $name
    }
  }
  set text "[expr {[llength $pins] - [llength $missing]}] of [llength $pins] clock tree pins have a slew"
  append text ", [llength $sinks] sinks"
  if {[llength $missing]} {
    append text ", first without: [lindex $missing 0]"
  }
  own_item [expr {[llength $missing] == 0 && [llength $sinks] > 0}] $level/$mode/$corner/timed $text

  set text ", worst at $worst_pin, [llength $over] pins over"
  if {[llength $over]} {
    append text ", such as [join [lrange $over 0 2] {, }]"
  }
  own_at_most $level/$mode/$corner $worst $limit ps $text
}

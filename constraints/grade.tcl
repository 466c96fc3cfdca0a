# CELL AND NET DERATES
# Sign-off OCV of 5% on cells and nets, with aging of 7% late and 3% early on every cell delay, data and clock alike.
set_timing_derate -late 1.12 -cell_delay
set_timing_derate -early 0.92 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# SRAM MACROS
# The fakeram macros have a single typical view, so they take 10% of OCV instead of 5%, with the same aging.
# The top holds no macro of its own and matches nothing here.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -late 1.17 -cell_delay $sram_cells
  set_timing_derate -early 0.87 -cell_delay $sram_cells
}

# KIT TRANSITION LIMIT
# The lowest max_transition that the kit's cell and SRAM libraries state, in ps, read once a session. Views of
# hardened blocks don't count. The synthesis interpreter knows neither the files of its libraries nor zlib, so
# there only the grade limits hold.
proc kit_transition_limit {} {
  if {[info exists ::kit_transition_limit]} {
    return $::kit_transition_limit
  }
  if {[info commands zlib] eq ""} {
    return {}
  }
  set least {}
  foreach library [get_libs -quiet {asap7* fakeram*}] {
    set path [get_property $library filename]
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $path]} {
      set text [zlib gunzip $text]
    }
    set limits [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text]
    if {![llength $limits]} continue

    # A library without time_unit counts in ns, as Liberty has it.
    set count 1
    set unit ns
    if {[regexp {time_unit\s*:} $text] && ![regexp {time_unit\s*:\s*"(1|10|100)(ps|ns)"} $text -> count unit]} {
      error "grade: the time unit of $path is neither ps nor ns"
    }
    set scale [expr {$count * ($unit eq "ns" ? 1000.0 : 1.0)}]
    foreach {match value} $limits {
      set limit [expr {$value * $scale}]
      if {$least eq "" || $limit < $least} {
        set least $limit
      }
    }
  }
  set ::kit_transition_limit $least
  return $least
}

# TRANSITION LIMITS
set data_transition 90
set clock_transition 60
set kit_limit [kit_transition_limit]
if {$kit_limit ne ""} {
  set data_transition [expr {min($data_transition, $kit_limit)}]
  set clock_transition [expr {min($clock_transition, $kit_limit)}]
}
set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]

# CLOCK TRUNK LAYERS
# The clock tree and routing steps read this. The SDC that sources this file names the level.
set ::clock_trunk_layers [dict get {llc_bank {M5 M6} llc_top {M6 M7}} $level]

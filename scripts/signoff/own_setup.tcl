# REPORT LINES
set ::own_items 0
set ::own_misses 0

proc own_item {holds name text} {
  incr ::own_items
  if {!$holds} {
    incr ::own_misses
  }
  puts "[expr {$holds ? "pass" : "FAIL"}] $::own_check $name: $text"
  flush stdout
}

proc own_at_most {name value bar unit {where ""}} {
  own_item [expr {$value <= $bar}] $name [format "%.4g %s (at most %g)%s" $value $unit $bar $where]
}

proc own_at_least {name value bar unit {where ""}} {
  own_item [expr {$value >= $bar}] $name [format "%.4g %s (at least %g)%s" $value $unit $bar $where]
}

# A check's body runs under catch, so that an error or a missing input ends in a failed line and a
# non-zero exit, never in a pass. The body names its session in ::own_name for that line.
proc own_run {check body} {
  set ::own_check $check
  if {[catch {uplevel #0 $body} message]} {
    set name [expr {[info exists ::own_name] ? "$::own_name/run" : "run"}]
    own_item 0 $name "cannot run: [lindex [split $message \n] 0]"
  }
  if {$::own_items == 0} {
    own_item 0 run "nothing was checked"
  }
  puts "$check: [expr {$::own_items - $::own_misses}] passed, $::own_misses failed"
  exit [expr {$::own_misses ? 1 : 0}]
}

proc own_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc own_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

# KIT
set ::own_kit [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set ::own_srams {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}

proc own_read_corner {corner} {
  set process [string toupper $corner]
  set groups {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib}
  foreach vt {RVT LVT SLVT} {
    foreach group $groups {
      read_liberty [own_file $::own_kit/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $group]]
    }
  }
  foreach sram $::own_srams {
    read_liberty [own_file $::own_kit/lib/NLDM/$sram.lib]
  }
}

proc own_read_kit_lefs {} {
  read_lef [own_file $::own_kit/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [own_file $::own_kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach sram $::own_srams {
    read_lef [own_file $::own_kit/lef/$sram.lef]
  }
}

# One level's layout, with the bank as a block at the top.
proc own_read_layout {level def} {
  own_read_kit_lefs
  if {$level eq "llc_top"} {
    read_lef [own_file [own_env OWN_BANK_LEF]]
  }
  read_def [own_file $def]
}

# The sign-off constraints of a mode, read after the tree is built, so that port budgets count from the mean
# clock arrival.
proc own_read_constraints {level mode} {
  set ::clock_tree_built 1
  read_sdc [own_file constraints/${level}_${mode}.sdc]
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Every driver with a load must have parasitics from the SPEF; drivers of unloaded nets have none, and nor do
# output pins on no net at all (a full adder's carry that only its own sum uses, top run TP9).
proc own_check_annotation {name} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  set unloaded 0
  foreach line [lrange [split $text \n] 1 end] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && $net eq ""} {
      incr unloaded
      continue
    }
    if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net]]} {
      incr unloaded
      continue
    }
    lappend missing $pin_name
  }
  set text "[llength $missing] loaded drivers without parasitics, $unloaded unloaded"
  if {[llength $missing]} {
    append text ", such as [join [lrange $missing 0 2] {, }]"
  }
  own_item [expr {![llength $missing]}] $name/parasitics $text
}

# CLOCK NETWORK
# Pins of a clock's tree from its port, found by walking through every cell that is not a register or a
# block: buffers, inverters, clock gates and muxes. Register, SRAM and block clock pins end the walk. The
# walk stays with the timer's own objects, because the layout's names of some cells differ in escapes.
proc own_is_sink {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|fakeram|llc_bank)} [get_property $inst ref_name]]
}

proc own_clock_tree {port} {
  set pins [get_ports $port]
  set sinks {}
  set pending [get_nets -quiet -of_objects [get_ports $port]]
  if {![llength $pending]} {
    error "no net on the port $port"
  }
  set seen [dict create [get_full_name $pending] 1]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_property $pin instance]
      if {[own_is_sink $inst]} {
        lappend sinks $pin
        continue
      }
      foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $out]
        if {[llength $next] && ![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend pending $next
        }
      }
    }
  }
  return [list $pins $sinks]
}

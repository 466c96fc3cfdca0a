# A stage's tree on its own wires: placement estimates after the tree, global routes, or extraction of the
# routed design.
set stage $::env(TOP_REPORT_STAGE)
set checkpoint [dict get {tree 5_tree.odb route 7_global_route.odb final 10_mend.odb} $stage]
set parasitics [dict get {tree placement route global_routing final placement} $stage]
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# PLANNED TRUNK
# With TRUNK_AS_PLANNED set, the nets of the H-tree and of the local trees above the leaves take the wire
# they were built for instead of their estimates or global routes: straight M6 and M7 at 0.16 um, 2.4 ohm/um
# and about 0.2 fF/um (the platform's least-width figures scaled by width, capacitance by a fifth more).
# This shows what the tree gives once routing keeps it on its layers.
set variant $stage
if {[info exists ::env(TRUNK_AS_PLANNED)]} {
  set variant planned
  set spef [open $results/htree_planned.spef w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"llc_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach net [$block getNets] {
    if {![string match htree_* [$net getName]] || [string match *_leaf* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {set driver $term} else {lappend loads $term}
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [lrange [$driver getAvgXY] 1 2] x0 y0
    set name [$net getName]
    set lines {}
    set total 0.0
    set node 0
    foreach load $loads {
      lassign [lrange [$load getAvgXY] 1 2] x y
      set across [expr {abs($x - $x0) / double($dbu)}]
      set along [expr {abs($y - $y0) / double($dbu)}]
      set resistance [expr {2.37 * $across + 2.51 * $along + 20.0}]
      set capacitance [expr {0.21 * $across + 0.18 * $along}]
      set total [expr {$total + $capacitance}]
      set pin [string map {/ :} [$load getName]]
      lappend lines [list [incr node] [incr node] $pin $resistance $capacitance]
    }
    puts $spef "*D_NET $name [format %.3f $total]\n*CONN\n*I [string map {/ :} [$driver getName]] O"
    foreach line $lines {
      puts $spef "*I [lindex $line 2] I"
    }
    puts $spef "*CAP"
    set index 0
    foreach line $lines {
      lassign $line first second pin resistance capacitance
      puts $spef "[incr index] $name:$first [format %.4f [expr {$capacitance / 2}]]"
      puts $spef "[incr index] $name:$second [format %.4f [expr {$capacitance / 2}]]"
    }
    puts $spef "*RES"
    set index 0
    foreach line $lines {
      lassign $line first second pin resistance capacitance
      puts $spef "[incr index] [string map {/ :} [$driver getName]] $name:$first 1.0"
      puts $spef "[incr index] $name:$first $name:$second [format %.2f $resistance]"
      puts $spef "[incr index] $name:$second $pin 1.0"
    }
    puts $spef "*END\n"
  }
  close $spef
  read_spef $results/htree_planned.spef
}

# ARRIVALS
# Late arrivals, derates included, at the banks' clock pins and at the top's own core-clock registers.
set bank_arrivals {}
foreach pin [get_pins -filter "direction == input" */clk] {
  if {[get_property [get_property $pin instance] ref_name] eq "llc_bank"} {
    dict set bank_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}
set register_arrivals {}
set side_arrivals {west {} east {}}
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {$master ne "llc_bank" && ![string match ICG* $master]} {
    set arrival [get_property $pin arrival_max_rise]
    lappend register_arrivals $arrival
    set x [lindex [[$block findITerm [get_full_name $pin]] getAvgXY] 1]
    dict lappend side_arrivals [expr {$x < $die_middle ? "west" : "east"}] $arrival
  }
}
set bank_values [dict values $bank_arrivals]
set bank_mean [expr {[tcl::mathop::+ {*}$bank_values] / [llength $bank_values]}]
set bank_skew [expr {[tcl::mathfunc::max {*}$bank_values] - [tcl::mathfunc::min {*}$bank_values]}]
set register_min [tcl::mathfunc::min {*}$register_arrivals]
set register_max [tcl::mathfunc::max {*}$register_arrivals]
set register_offset [expr {max($register_max - $bank_mean, $bank_mean - $register_min)}]

# CLOCK SLEW
# Every pin on a clock net, the tree's cells and the sinks alike.
set worst_slew 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    set pin [get_pins -quiet [$term getName]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}

set channel [open $reports/clock_${corners}_$variant.rpt w]
puts $channel "corner $corners, trunk $variant, late arrivals of the rising edge in ps"
puts $channel ""
puts $channel [format "%-16s %10s" "bank clock pin" arrival]
dict for {pin arrival} $bank_arrivals {
  puts $channel [format "%-16s %10.1f" $pin $arrival]
}
puts $channel ""
puts $channel [format "%-40s %10s %10s" figure value limit]
puts $channel [format "%-40s %10.1f %10s" "insertion to a bank pin, largest" [tcl::mathfunc::max {*}$bank_values] 420]
puts $channel [format "%-40s %10.1f %10s" "skew between bank pins" $bank_skew 25]
puts $channel [format "%-40s %10.1f %10s" "banks' mean" $bank_mean ""]
puts $channel [format "%-40s %10.1f %10s" "top registers, earliest" $register_min ""]
puts $channel [format "%-40s %10.1f %10s" "top registers, latest" $register_max ""]
puts $channel [format "%-40s %10.1f %10s" "top registers from the banks' mean" $register_offset 25]
dict for {side values} $side_arrivals {
  if {![llength $values]} continue
  puts $channel [format "%-40s %10.1f %10s" "$side registers, mean" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] ""]
}
puts $channel [format "%-40s %10.1f %10s" "clock slew, largest" $worst_slew 60]
puts $channel "largest slew at $worst_pin, [llength $register_arrivals] top registers"
close $channel
puts [read [set channel [open $reports/clock_${corners}_$variant.rpt]]][close $channel]

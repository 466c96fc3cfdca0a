set checkpoint 8_detail_route.odb
set parasitics placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# POST-ROUTE ECO
# The spine repeaters are placed at a fixed pitch before routing, and a few of their hops come out of the router
# long enough to break the 90 ps slew limit at the next repeater (three inputs at 90.5 to 91.4 ps at SS in top run
# TP4, behind 88 um hops). Planning one repeater more on every such chain (top runs TP5 and TP5b) met the limit
# but moved the whole placement and missed setup by 26.7 and 70 ps elsewhere. This stage mends only the hops that
# the extracted routes show over TOP_ECO_SLEW_LIMIT (ps, below the limit by the difference seen between this
# extraction and sign-off's): each gets a repeater of its driver's kind at its middle. So does the far load of a
# clock leaf over that limit, and far groups of a clock leaf's registers get a buffer of their own (below). Every other cell stays where
# it is, and only the nets whose pins changed are routed again.
set block [ord::get_db_block]
set limit $::env(TOP_ECO_SLEW_LIMIT)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3-M7 0.2

# The hops are judged on TOP_ECO_SPEF, an extraction of the routed design with the kit's via resistances (make's
# default is flow/top/extract.tcl; top run TP6 took the sign-off command's own): this session's extraction read
# 48.6 ps at spine_rep_1789_3/A where sign-off read 91.4 (top run TP4).
if {[info exists ::env(TOP_ECO_SPEF)] && $::env(TOP_ECO_SPEF) ne ""} {
  read_spef $::env(TOP_ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_stage_timing eco_start

# SLOW HOPS
set hops {}
set others 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} continue
  set net [get_nets -of_objects $pin]
  # A clock leaf's far load gets a repeater too: the leaf buffers of the clock gates drive gates that stand at
  # the middle of their registers, and one such gate's clock pin read 93.1 ps in sign-off (top run TP14).
  set clock_leaf [expr {[[[ord::get_db_block] findNet [get_full_name $net]] getSigType] eq "CLOCK"}]
  if {![string match spine_rep_net_* [get_full_name $net]] && !$clock_leaf} {
    incr others
    puts [format "ECO: %s at %.1f ps is not behind a spine repeater and is left to sign-off" [get_full_name $pin] $slew]
    continue
  }
  lappend hops [list [get_full_name $net] [get_full_name $pin] $slew]
}
puts "ECO: [llength $hops] spine repeater and clock leaf inputs over $limit ps, $others other inputs"

# FAR GROUPS OF A CLOCK LEAF
# A leaf buffer of a clock gate can drive registers that the placer put far from the rest: in top run TP15 the
# gate clockgate$_108's second leaf drove 21 registers within 40 um and three more 76 to 121 um away, whose
# clock pins read up to 71.8 ps at TT in sign-off against 60 (this extraction: 78.2 ps at SS). Where a register's
# clock pin is over TOP_ECO_CLOCK_SLEW_LIMIT (ps, this extraction at SS), the leaf's loads are sorted by their
# distance from the leaf buffer, and if the largest step between neighbours is at least TOP_ECO_CLOCK_GAP (um)
# and at most half of the loads lie beyond it, those get a buffer of their own: a copy of the leaf
# buffer on the same input net, so that they keep the leaf's stage count and come no later. A
# repeater on the far branch would add a stage and make them later, and u_port3.last is already the register
# that stands furthest from the mean arrival of the registers on port paths (48.4 ps at SS against 58.8).
set clock_limit $::env(TOP_ECO_CLOCK_SLEW_LIMIT)
set clock_gap $::env(TOP_ECO_CLOCK_GAP)
set dbu [$block getDbUnitsPerMicron]
set far_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_limit} continue
  if {![regexp {^(SDF|DFF|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict lappend far_nets [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
}
set splits {}
dict for {net_name pins} $far_nets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "ECO: clock net $net_name has [llength $pins] register pins over $clock_limit ps and no buffer driving it; left to sign-off"
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] x0 y0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend loads [list [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] $iterm]
  }
  set loads [lsort -real -index 0 $loads]
  set step 0
  set cut 0
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i 0] - [lindex $loads [expr {$i - 1}] 0]}]
    if {$gap > $step} {
      set step $gap
      set cut $i
    }
  }
  set far [lmap load [lrange $loads $cut end] { lindex $load 1 }]
  if {$step < $clock_gap || 2 * [llength $far] > [llength $loads]} {
    puts [format "ECO: clock net %s has %d register pins over %.0f ps, its largest step is %.1f um; left to sign-off" \
      $net_name [llength $pins] $clock_limit $step]
    continue
  }
  lappend splits [list $net_name $far]
  puts [format "ECO: clock net %s, %d of %d loads beyond a step of %.1f um at %.1f um (worst %s at %.1f ps)" $net_name \
    [llength $far] [llength $loads] $step [lindex $loads $cut 0] {*}[lindex [lsort -real -decreasing -index 1 $pins] 0]]
}

# A REPEATER AT THE MIDDLE OF EACH
# The router's incremental session records the edits from here on.
global_route -start_incremental
set edited [dict create]
set index 0
foreach hop $hops {
  lassign $hop net_name pin_name slew
  set net [$block findNet $net_name]
  set load [$block findITerm $pin_name]
  set driver [$net getFirstOutput]
  if {$load eq "NULL" || $driver eq "NULL"} {
    error "ECO: $pin_name or the driver of $net_name is not in the database"
  }
  set master [[$driver getInst] getMaster]
  if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
    puts "ECO: $pin_name ([format %.1f $slew] ps) is driven by [[$driver getInst] getName], no buffer; left to sign-off"
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] x0 y0
  lassign [lrange [$load getAvgXY] 1 2] x1 y1
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "spine"}]
  set inst [odb::dbInst_create $block $master eco_${kind}_rep_[incr index]]
  set output [odb::dbNet_create $block eco_${kind}_rep_net_$index]
  $output setSigType [$net getSigType]
  $inst setLocation [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}] [expr {($y0 + $y1) / 2}]
  $inst setPlacementStatus PLACED
  # The spine repeaters and their nets are kept from the repairs; the mark is lifted for the edit and set on the
  # new repeater and net as well.
  set load_inst [$load getInst]
  set kept [list [$load_inst isDoNotTouch] [$net isDoNotTouch]]
  $load_inst setDoNotTouch 0
  $net setDoNotTouch 0
  $load disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $load connect $output
  $load_inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  $inst setDoNotTouch [lindex $kept 0]
  $output setDoNotTouch [lindex $kept 1]
  dict set edited $net_name 1
  dict set edited [$output getName] 1
  puts [format "ECO: %s (%.1f ps) behind %s at %.1f um, repeater %s" $pin_name $slew [[$driver getInst] getName] \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}] [$inst getName]]
}

# A copy of the leaf's driver for each far group. The driver is a buffer or a clock gate that drives its
# registers directly, so the copy takes every input from the same net as the driver.
set index 0
foreach split $splits {
  lassign $split net_name far
  if {[dict exists $edited $net_name]} {
    puts "ECO: clock net $net_name already has a repeater; its far group is left to sign-off"
    continue
  }
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set leaf [$driver getInst]
  set inst [odb::dbInst_create $block [$leaf getMaster] eco_clock_split_[incr index]]
  set output [odb::dbNet_create $block eco_clock_split_net_$index]
  $output setSigType CLOCK
  # Halfway between the leaf buffer and the far group's centre, so that its input and output wires are each
  # about half the far branch: beside the leaf buffer, the copy drove the whole 137 um branch alone and its
  # far pin still read 65.2 ps (this extraction at SS) in the first try.
  lassign [lrange [$driver getAvgXY] 1 2] x0 y0
  set cx 0.0
  set cy 0.0
  foreach iterm $far {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set cx [expr {$cx + $x / double([llength $far])}]
    set cy [expr {$cy + $y / double([llength $far])}]
  }
  $inst setLocation [expr {round(($x0 + $cx) / 2 - [[$leaf getMaster] getWidth] / 2)}] [expr {round(($y0 + $cy) / 2)}]
  $inst setOrient [$leaf getOrient]
  $inst setPlacementStatus PLACED
  set inputs {}
  foreach term [$leaf getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    [$inst findITerm [[$term getMTerm] getName]] connect [$term getNet]
    lappend inputs [[$term getNet] getName]
  }
  [$inst findITerm [[$driver getMTerm] getName]] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  foreach name [concat $net_name $inputs [$output getName]] { dict set edited $name 1 }
  puts "ECO: [llength $far] loads of $net_name moved to [$inst getName], a copy of [$leaf getName]"
}

if {[dict size $edited]} {
  # The rows were filled before routing; the fill comes out around the new cells and goes back after them.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^eco_(spine_rep|clock_rep|clock_split)_} [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  dict for {name _} $edited {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  # Nets left with violations lose their wires and are routed again, in up to three rounds, as in the
  # detailed route stage.
  for {set round 0} {$round < 3} {incr round} {
    set channel [open $reports/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    if {![llength $names]} break
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: [llength $names] nets with violations routed again"
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  global_route -end_incremental
}

# LAST PATHS
# Cells named in TOP_ECO_SWAPS (instance:master:new master) take another flavour of the same footprint, which
# needs no new routing. They mend the last paths that sign-off reads a picosecond or two short and that this
# stage's extraction does not show. The list belongs to one layout, so an instance that is missing or has
# another master stops the stage; an empty list changes nothing.
set swaps [expr {[info exists ::env(TOP_ECO_SWAPS)] ? $::env(TOP_ECO_SWAPS) : {}}]
foreach swap $swaps {
  lassign [split $swap :] name old new
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $new]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old || $master eq "NULL"} {
    error "ECO: $name is not a $old in this layout, or $new is no master"
  }
  $inst swapMaster $master
  puts "ECO: $name from $old to $new"
}
report_stage_timing eco
write_db $results/8_eco.odb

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
# clock leaf over that limit, far groups of a clock leaf's registers get a buffer of their own, and other clock nets with
# an input over the clock slew limit are cut by place among copies of their driver (below). Every other cell stays
# where it is, and only the nets whose pins changed or moved are routed again.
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

# CLOCK NETS OVER THE LIMIT
# The constraints hold every pin of a clock path to 60 ps at each corner. On this extraction at SS, the routed top
# of top run TP22 (this stage's input in top run TP23) read over TOP_ECO_CLOCK_SLEW_LIMIT at the clock pins of
# gates whose leaf buffer (a BUFx12f) drives up to eight gates spread over 120 um, its own output at up to 71 ps,
# and at the inputs of local tree buffers at the far end of 80 to 105 um of trunk wire. The loads of each such
# net that the far groups above leave are cut by place into two parts of equal count, or three where its worst
# input is over 1.4 times the limit. The driver keeps the part whose centre is nearest to it, and each other part
# is driven by a copy of the driver set halfway between the driver and the part's centre, so that the net above
# grows by half the way: set beside the driver, copies left the far ends of the taps' and nodes' nets at 55 to
# 58 ps. A copy stands at its driver's depth, so that every load keeps its stage count. Nets are cut from the
# deepest up (latest clock arrival at the driver first), so that a copy made below is cut with the loads of the
# net above it. A load that takes a repeater at its middle (above) is cut with that repeater.
set split_names [dict create]
foreach split $splits {
  dict set split_names [lindex $split 0] 1
}
set cuts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $split_names [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
  }
  if {$worst <= $clock_limit} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts [format "ECO: clock net %s reads %.1f ps at %s and no buffer drives it; left to sign-off" [$net getName] \
      $worst $worst_pin]
    continue
  }
  # The trunk's branches down to the bank columns are equal by construction, and a copy on one would make one
  # branch's wire longer than its twin's.
  if {[regexp {^htree_(trunk|west|east|column)} [[$driver getInst] getName]]} {
    puts [format "ECO: trunk net %s reads %.1f ps at %s; left to sign-off" [$net getName] $worst $worst_pin]
    continue
  }
  set depth [get_property [get_pins [$driver getName]] arrival_max_rise]
  lappend cuts [list $depth [$net getName] $worst $worst_pin]
}
set cuts [lsort -real -decreasing -index 0 $cuts]
puts "ECO: [llength $cuts] clock nets to cut"

# Parts of equal count: the loads in order along the axis of their wider spread, cut into runs.
proc place_groups {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set run [lrange $sorted [expr {$index * [llength $sorted] / $count}] [expr {($index + 1) * [llength $sorted] / $count - 1}]]
    if {![llength $run]} continue
    set cx [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 0}]] / double([llength $run])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 1}]] / double([llength $run])}]
    lappend groups [list [list $cx $cy] [lmap point $run {lindex $point 2}]]
  }
  return $groups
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

# A copy of the driver for each part of a cut net but the driver's own.
set index 0
foreach cut $cuts {
  lassign $cut depth net_name worst worst_pin
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set leaf [$driver getInst]
  set master [$leaf getMaster]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend points [list $x $y $iterm]
  }
  set count [expr {min([llength $points], $worst > 1.4 * $clock_limit ? 3 : 2)}]
  set groups [place_groups $points $count]
  lassign [lrange [$driver getAvgXY] 1 2] x0 y0
  set own 0
  set best 1e30
  for {set g 0} {$g < [llength $groups]} {incr g} {
    lassign [lindex $groups $g 0] gx gy
    set reach [expr {abs($gx - $x0) + abs($gy - $y0)}]
    if {$reach < $best} {
      set best $reach
      set own $g
    }
  }
  set kept [list [$leaf isDoNotTouch] [$net isDoNotTouch]]
  $leaf setDoNotTouch 0
  $net setDoNotTouch 0
  set inputs {}
  foreach term [$leaf getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [[$term getNet] getName]
    }
  }
  set text {}
  for {set g 0} {$g < [llength $groups]} {incr g} {
    lassign [lindex $groups $g] centre members
    lassign $centre gx gy
    if {$g == $own} {
      lappend text "[llength $members] stay"
      continue
    }
    set inst [odb::dbInst_create $block $master eco_clock_cut_[incr index]]
    set output [odb::dbNet_create $block eco_clock_cut_net_$index]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
    lassign [$leaf getLocation] lx ly
    $inst setLocation [expr {round(($lx + $gx - [$master getWidth] / 2) / 2)}] [expr {round(($ly + $gy - [$master getHeight] / 2) / 2)}]
    $inst setOrient [$leaf getOrient]
    $inst setPlacementStatus PLACED
    foreach term [$leaf getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      [$inst findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
    [$inst findITerm [[$driver getMTerm] getName]] connect $output
    foreach iterm $members {
      set load_inst [$iterm getInst]
      set load_kept [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $load_inst setDoNotTouch $load_kept
    }
    $inst setDoNotTouch [lindex $kept 0]
    $output setDoNotTouch [lindex $kept 1]
    dict set edited [$output getName] 1
    lappend text "[llength $members] to [$inst getName]"
  }
  $leaf setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  foreach name [concat $net_name $inputs] { dict set edited $name 1 }
  puts [format "ECO: clock net %s (%.1f ps at %s) cut in %d: %s" $net_name $worst $worst_pin [llength $groups] \
    [join $text {, }]]
}

# A clock net that drives no register: its loads are buffers, clock gates and banks.
proc is_clock_trunk {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![regexp {^(BUF|ICG|llc_bank)} [[[$term getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# ROUTING THE EDITS
# The rows were filled before routing; the fill comes out around the new cells (named by the pattern) and goes
# back after them. The nets in edited lose their wires and are routed again, closing the router's incremental
# session, and nets left with violations are routed again, in up to three rounds, as in the detailed route stage.
proc route_edits {edited pattern} {
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp $pattern [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::fill_cells
  global_connect
  check_placement
  set trunk {}
  dict for {name _} $edited {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[is_clock_trunk $net]} {
      lappend trunk $name
    }
  }
  # Edited nets of the clock tree above its registers keep to the trunk's layers, M6-M7: routed among the
  # finished wires without that, the cut nets and the nets above them ran 229 um off those layers.
  if {[llength $trunk]} {
    tool_route_nets_on M6-M7 $trunk
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  for {set round 0} {$round < 3} {incr round} {
    set channel [open $::reports/eco_drc.rpt]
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
    detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}

if {[dict size $edited]} {
  route_edits $edited {^eco_(spine_rep|clock_rep|clock_split|clock_cut)_}
} else {
  global_route -end_incremental
}

# PADDING GIVEN BACK AND TAKEN
# A cut net's loads come earlier by as much as their clock pins' slew fell, and the registers behind them, such as
# the requester ports' input registers in the west strip, lose setup that their hold padding was sized for: with
# the cuts alone, this extraction read -10.5 ps at SS into u_port2.strobe[1] (+6.8 ps without them), and hold
# between the port's registers, whose clocks moved apart, -4.8 ps at FF. So each endpoint under
# TOP_ECO_SETUP_MARGIN (ps, this extraction at SS) gives back padding: the hold buffers (cells named hold*) on
# its worst path take their LVT twin, one a round from the path's end, while the buffer's own hold slack stays
# at least TOP_ECO_HOLD_MARGIN (ps, this extraction, every corner). Each endpoint under the hold margin takes
# padding: a cell of its worst hold path at FF in LVT or SLVT takes its RVT twin, one a round from the path's
# end, while the cell's setup slack stays at least the setup margin. A swap that breaks the other bound is
# undone. Twins have the same footprint and pins, so no wire changes. At most eight rounds.
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
proc twin {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$flavour]
}
proc pin_slack {inst kind} {
  set values {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set value [get_property [get_pins [$term getName]] slack_$kind]
      if {$value ne "" && $value < 1e20} {
        lappend values $value
      }
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e30}]
}
set swapped_back 0
set swapped_hold 0
set hold_pins [dict create]
set tried [dict create]
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach {kind paths} [list max [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack -scenes ss] \
    min [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack -scenes ff]] {
    foreach path $paths {
      set candidates {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $tried [$inst getName]]} continue
        set name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} continue
        if {$kind eq "max" && [string match hold* [$inst getName]] && [string match *_R $name]} {
          lappend candidates $inst
        } elseif {$kind eq "min" && [regexp {_(L|SL)$} $name]} {
          lappend candidates $inst
        }
      }
      if {![llength $candidates]} {
        set endpoint [get_property $path endpoint]
        if {$kind eq "min" && ![get_property $endpoint is_port]} {
          dict set hold_pins [get_full_name $endpoint] [get_property $path slack]
        }
        continue
      }
      set inst [lindex $candidates end]
      dict set tried [$inst getName] 1
      set old [$inst getMaster]
      set new [twin $old [expr {$kind eq "max" ? "L" : "R"}]]
      if {$new eq "NULL"} continue
      $inst swapMaster $new
      if {$kind eq "max" && [pin_slack $inst min] < $hold_margin || $kind eq "min" && [pin_slack $inst max] < $setup_margin} {
        $inst swapMaster $old
        continue
      }
      incr changed
      incr [expr {$kind eq "max" ? "swapped_back" : "swapped_hold"}]
    }
  }
  puts "ECO: padding round $round, $changed swaps"
  if {!$changed} break
}
puts "ECO: $swapped_back hold buffers to LVT for setup, $swapped_hold cells to RVT for hold"

# An endpoint under the hold margin with no cell to swap, such as a scan input wired straight to the register
# before it whose clock the cuts brought earlier, gets a hold buffer (TOP_ECO_HOLD_BUFFER, named hold_eco_*) in
# front of its pin if its setup slack is at least the setup margin and 60 ps more, and the new nets are routed.
set hold_master $::env(TOP_ECO_HOLD_BUFFER)
set hold_edits [dict create]
set index 0
dict for {name slack} $hold_pins {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] >= $hold_margin} continue
  if {[get_property $pin slack_max] < $setup_margin + 60.0} {
    puts [format "ECO: %s reads hold %.1f ps, and its setup slack pays no buffer; left to sign-off" $name $slack]
    continue
  }
  if {![dict size $hold_edits]} {
    global_route -start_incremental
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [[$iterm getNet] getName]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $hold_master -load_pins $pin -buffer_name hold_eco_[incr index] \
    -net_name hold_eco_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  dict set hold_edits $net 1
  dict set hold_edits [[[sta::sta_to_db_pin $pin] getNet] getName] 1
  puts [format "ECO: %s (hold %.1f ps) behind a hold buffer" $name $slack]
}
if {[dict size $hold_edits]} {
  route_edits $hold_edits {^hold_eco_}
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

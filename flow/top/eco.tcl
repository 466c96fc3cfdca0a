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
# The constraints hold every pin of a clock path to 60 ps at each corner. The inputs over TOP_ECO_CLOCK_SLEW_LIMIT
# on this extraction at SS are of two kinds: the clock pins of gates behind a leaf buffer (a BUFx12f) that drives
# up to eight gates spread over 120 um, where the buffer's own output is slow, and the inputs of local tree
# buffers at the far end of 80 to 105 um of trunk wire. The loads of each such net that the far groups above
# leave are cut by place into two parts of equal count, or three where its worst input is over 1.4 times the
# limit. The driver keeps the part whose centre is nearest to it, and each other part is driven by a copy of the
# driver set halfway between the driver and the part's centre: the far loads' wire shortens, and the net above
# grows by half the way. A copy stands at its driver's depth, so that every load keeps its stage count. Nets are
# cut from the deepest up (latest clock arrival at the driver first), so that a copy made below is cut with the
# loads of the net above it. A load that takes a repeater at its middle (above) is cut with that repeater. The
# registers behind a cut net come earlier; the padding stage (flow/top/eco_padding.tcl) answers for their paths.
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

source [file join [file dirname [info script]] eco_route.tcl]

if {[dict size $edited]} {
  route_edits $edited {^eco_(spine_rep|clock_rep|clock_split|clock_cut)_}
} else {
  global_route -end_incremental
}

report_stage_timing eco
write_db $results/8_eco.odb

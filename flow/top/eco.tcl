set checkpoint 8_detail_route.odb
set parasitics placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# POST-ROUTE ECO
# The spine repeaters are placed at a fixed pitch before routing, and a few of their hops come out of the router
# long enough to break the 90 ps slew limit at the next repeater. This stage mends only the hops that the
# extracted routes show over TOP_ECO_SLEW_LIMIT (ps, below the limit by the difference seen between this
# extraction and sign-off's): each gets a repeater of its driver's kind at its middle. So does the far load of a
# clock leaf over that limit. The clock nets with an input over TOP_ECO_CLOCK_SLEW_LIMIT are mended in rounds
# (below): a bigger driver where one serves, else a buffer for a clock leaf's far registers or a cut among copies
# of the driver, and no register comes earlier than before the edits. Every other cell stays where it is, and
# only the nets whose pins changed or moved are routed again.
set block [ord::get_db_block]
set limit $::env(TOP_ECO_SLEW_LIMIT)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3-M7 0.2

# The hops are judged on TOP_ECO_SPEF, an extraction of the routed design with the kit's via resistances (make's
# default is flow/top/extract.tcl): the router's own extraction in this session reads the inputs behind the
# longest hops at about half of sign-off's slew.
if {[info exists ::env(TOP_ECO_SPEF)] && $::env(TOP_ECO_SPEF) ne ""} {
  read_spef $::env(TOP_ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_stage_timing eco_start

# The register clock pins behind an output pin, through buffers, inverters and clock gates, leaving out the cells
# named in skip.
proc registers_below {pin skip} {
  set found {}
  set todo [list $pin]
  while {[llength $todo]} {
    set todo [lassign $todo out]
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[lsearch -exact $skip [get_full_name $cell]] >= 0} continue
      set ref [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $ref]} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV|ICG)} $ref]} {
        lappend todo {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $found
}

# The least change of arrival (ps, late, rising) over the registers behind a part.
proc part_change {pins} {
  set least 1e30
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $::reference_arrivals $name]} {
      error "ECO: no arrival before the edits at $name"
    }
    set least [expr {min($least, [get_property $pin arrival_max_rise] - [dict get $::reference_arrivals $name])}]
  }
  return $least
}

proc net_worst_slew {inst} {
  set worst 0.0
  set output [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set next [dict get {SL L L R R {}} $flavour]
  return [expr {$next eq "" ? "NULL" : [[ord::get_db] findMaster $stem$next]}]
}


# SLOW HOPS
set hops {}
set others 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} continue
  set net [get_nets -of_objects $pin]
  # A clock leaf's far load gets a repeater too: the leaf buffers of the clock gates drive gates that stand at
  # the middle of their registers, some of them far from the leaf.
  set clock_leaf [expr {[[[ord::get_db_block] findNet [get_full_name $net]] getSigType] eq "CLOCK"}]
  if {![string match spine_rep_net_* [get_full_name $net]] && !$clock_leaf} {
    incr others
    puts [format "ECO: %s at %.1f ps is not behind a spine repeater and is left to sign-off" [get_full_name $pin] $slew]
    continue
  }
  lappend hops [list [get_full_name $net] [get_full_name $pin] $slew]
}
puts "ECO: [llength $hops] spine repeater and clock leaf inputs over $limit ps, $others other inputs"

# CLOCK EXTRACTION
# The clock nets are judged on an extraction that keeps the technology LEF's own cut resistances, as the project's
# clock slew check reads them (extract_with_lef_vias, flow/top/eco_route.tcl): the kit's smaller via
# resistances, which the hops above are judged with, read the clock pins of nets routed on M6-M7 down to pins
# on M1 up to 9 ps faster than that check.
proc clock_extraction {tag} {
  extract_with_lef_vias eco_$tag
}
source [file join [file dirname [info script]] eco_route.tcl]
clock_extraction start

# CLOCK ARRIVALS BEFORE THE EDITS
# The late arrival of the clock's rising edge at every register clock pin and bank clock pin, on this extraction,
# against which the registers behind a cut net are held below (ARRIVALS KEPT).
set reference_arrivals [dict create]
set reference_pins [concat [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] [get_pins u_bank*/clk]]
foreach pin $reference_pins {
  dict set reference_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}


# FAR GROUPS OF A CLOCK LEAF
# A leaf buffer of a clock gate can drive registers that the placer put far from the rest. Where a register's
# clock pin is over TOP_ECO_CLOCK_SLEW_LIMIT, the leaf's loads are sorted by their distance from the leaf buffer,
# and if the largest step between neighbours is at least TOP_ECO_CLOCK_GAP (um) and at most half of the loads
# lie beyond it, those get a buffer of their own: a copy of the leaf buffer on the same input net, halfway to
# their centre, so that they keep the leaf's stage count.
set clock_limit $::env(TOP_ECO_CLOCK_SLEW_LIMIT)
set clock_gap $::env(TOP_ECO_CLOCK_GAP)
set dbu [$block getDbUnitsPerMicron]

# CLOCK NETS OVER THE LIMIT
# The constraints hold every pin of a clock path to 60 ps at each corner. The inputs over TOP_ECO_CLOCK_SLEW_LIMIT
# at SS are of two kinds: the clock pins of gates behind a leaf buffer that drives up to eight gates spread over
# 120 um, where the buffer's own output is slow, and the inputs of local tree buffers at the far end of 80 to
# 105 um of trunk wire. A net whose driver has a bigger twin that serves takes it (DRIVERS MADE BIGGER).
# Otherwise its loads that no far group takes are cut by place into two parts of equal count, or three where its
# worst input is over 1.4 times the limit: the driver keeps the part whose centre is nearest to it, and each
# other part is driven by a copy of the driver on the driver's input net, set halfway between the driver and the
# part's centre, so that every load keeps its stage count. A load that takes a repeater at its middle (above) is
# cut with that repeater. A copy's input loads the net above its driver, which is never on a bank's clock path:
# the trunk's nets down to the bank columns are left to sign-off, and so is a net whose driver's input net feeds
# a bank. A shorter wire or a lighter load brings a part's registers earlier, and the top's registers are already
# clocked ahead of the banks': after the last round, the driver of each part is held to a flavour slow enough
# that its registers come no earlier than before the edits (ARRIVALS KEPT, below).

# DRIVERS MADE BIGGER
# A driver with a bigger twin whose input is no larger (TOP_ECO_CLOCK_UPSIZE: a master and its candidates) is
# tried in place of a cut or a split, on the current extraction, since the net keeps its wires: a BUFx16f or a
# BUFx24 in LVT or RVT has a smaller input than the BUFx12f in SLVT that it replaces (2.26, 2.27, 2.18 and 2.19 fF
# against 2.34 fF at SS; the BUFx16f in SLVT 0.001 fF smaller), so the net above is not loaded, and its larger
# output stage sharpens the edge while a slower flavour keeps the registers behind it no earlier. Of the
# candidates under TOP_ECO_CLOCK_SLEW_LIMIT at every input of the net (those that take a repeater above aside)
# whose registers come no earlier than before, the one that moves them least is kept. The bigger cell is placed
# again where it fits and its nets are routed again, so the next round reads it anew.
set upsize [dict create]
foreach entry [expr {[info exists ::env(TOP_ECO_CLOCK_UPSIZE)] ? $::env(TOP_ECO_CLOCK_UPSIZE) : {}}] {
  set names [split $entry :,]
  dict set upsize [lindex $names 0] [lrange $names 1 end]
}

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

# The clock nets above a net, up to the clock's port.
proc clock_input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return [$term getNet]
    }
  }
  return NULL
}
proc nets_above {net} {
  set above {}
  for {set guard 0} {$guard < 64} {incr guard} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [clock_input_net [$driver getInst]]
    if {$net eq "NULL"} break
    lappend above [$net getName]
  }
  return $above
}

# The nets on the banks' clock paths.
set bank_path_nets [dict create]
foreach term [$block getITerms] {
  if {[[[$term getInst] getMaster] getName] ne "llc_bank" || [[$term getMTerm] getName] ne "clk"} continue
  dict set bank_path_nets [[$term getNet] getName] 1
  foreach name [nets_above [$term getNet]] {
    dict set bank_path_nets $name 1
  }
}
puts "ECO: [dict size $bank_path_nets] nets on the banks' clock paths"

# ROUNDS
# A net's slew depends on the edge that reaches its driver, so each round mends only the nets over the limit with
# none over it above them, routes its edits and extracts them, and the next round reads the nets below again, up to
# TOP_ECO_CLOCK_ROUNDS rounds. The repeaters on slow hops come in the first round.
set hop_pins [lmap hop $hops {lindex $hop 1}]
set cut_parts {}
set resized {}
set split_index 0
set cut_index 0
for {set round 1} {$round <= $::env(TOP_ECO_CLOCK_ROUNDS)} {incr round} {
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
    # branch's wire longer than its twin's. A copy also loads the net above its driver, which must not be on a
    # bank's clock path.
    if {[regexp {^htree_(trunk|west|east|column)} [[$driver getInst] getName]]} {
      puts [format "ECO: trunk net %s reads %.1f ps at %s; left to sign-off" [$net getName] $worst $worst_pin]
      continue
    }
    set above [clock_input_net [$driver getInst]]
    if {$above ne "NULL" && [dict exists $bank_path_nets [$above getName]]} {
      puts [format "ECO: clock net %s reads %.1f ps at %s, and the net above it feeds a bank; left to sign-off" \
        [$net getName] $worst $worst_pin]
      continue
    }
    set depth [get_property [get_pins [$driver getName]] arrival_max_rise]
    lappend cuts [list $depth [$net getName] $worst $worst_pin]
  }
  set cuts [lsort -real -decreasing -index 0 $cuts]

  # Only the highest: a net with a net over the limit above it waits for a later round.
  set over [dict create]
  foreach split $splits {
    dict set over [lindex $split 0] 1
  }
  foreach cut $cuts {
    dict set over [lindex $cut 1] 1
  }
  set waiting [dict create]
  dict for {net_name _} $over {
    foreach name [nets_above [$block findNet $net_name]] {
      if {[dict exists $over $name]} {
        dict set waiting $net_name 1
        break
      }
    }
  }
  set splits [lmap split $splits {expr {[dict exists $waiting [lindex $split 0]] ? [continue] : $split}}]
  set cuts [lmap cut $cuts {expr {[dict exists $waiting [lindex $cut 1]] ? [continue] : $cut}}]
  puts "ECO: round $round, [llength $splits] far groups and [llength $cuts] clock nets over the limit, [dict size $waiting] below them wait"
  if {![llength $splits] && ![llength $cuts] && ($round > 1 || ![llength $hops])} break

  set candidate_nets [concat [lmap split $splits {lindex $split 0}] [lmap cut $cuts {lindex $cut 1}]]
  set round_resized {}
  set round_cells {}
  set ranked {}
  foreach net_name $candidate_nets {
    set driver [[$block findNet $net_name] getFirstOutput]
    lappend ranked [list [get_property [get_pins [$driver getName]] arrival_max_rise] $net_name]
  }
  foreach item [lsort -real -increasing -index 0 $ranked] {
    set net_name [lindex $item 1]
    set net [$block findNet $net_name]
    set inst [[$net getFirstOutput] getInst]
    set old [$inst getMaster]
    if {![dict exists $upsize [$old getName]]} continue
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set pins [registers_below $output {}]
    set kept ""
    set kept_change 1e30
    foreach name [dict get $upsize [$old getName]] {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "ECO: no master $name"
      }
      $inst swapMaster $master
      set worst 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[get_full_name $load] in $hop_pins} continue
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      set change [expr {[llength $pins] ? [part_change $pins] : 0.0}]
      puts [format "ECO: clock net %s with %s: inputs at most %.1f ps, registers moved by %+.1f ps at least" $net_name \
        $name $worst $change]
      if {$worst <= $clock_limit && $change >= 0 && $change < $kept_change} {
        set kept $name
        set kept_change $change
      }
    }
    if {$kept eq ""} {
      $inst swapMaster $old
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $kept]
    lappend resized [$inst getName]
    lappend round_resized [$inst getName]
    set splits [lsearch -all -inline -not -exact -index 0 $splits $net_name]
    set cuts [lsearch -all -inline -not -exact -index 1 $cuts $net_name]
    puts "ECO: clock net $net_name is driven by $kept in place of [$old getName]"
  }
  puts "ECO: round $round, [llength $round_resized] drivers made bigger, [llength $splits] far groups and [llength $cuts] clock nets to cut"

  # The router's incremental session records the edits from here on.
  global_route -start_incremental
  set edited [dict create]
  if {$round == 1} {
    # A REPEATER AT THE MIDDLE OF EACH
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
      lappend round_cells [$inst getName]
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
  }

  # A copy of the leaf's driver for each far group. The driver is a buffer or a clock gate that drives its
  # registers directly, so the copy takes every input from the same net as the driver.
  foreach split $splits {
    lassign $split net_name far
    if {[dict exists $edited $net_name]} {
      puts "ECO: clock net $net_name already has a repeater; its far group is left to sign-off"
      continue
    }
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set leaf [$driver getInst]
    set inst [odb::dbInst_create $block [$leaf getMaster] eco_clock_split_[incr split_index]]
    lappend round_cells [$inst getName]
    set output [odb::dbNet_create $block eco_clock_split_net_$split_index]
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
    lappend cut_parts [list [$leaf getName] [list [$inst getName]]]
    puts "ECO: [llength $far] loads of $net_name moved to [$inst getName], a copy of [$leaf getName]"
  }

  # A copy of the driver for each part of a cut net but the driver's own.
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
    set copies {}
    set text {}
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] centre members
      lassign $centre gx gy
      if {$g == $own} {
        lappend text "[llength $members] stay"
        continue
      }
      set inst [odb::dbInst_create $block $master eco_clock_cut_[incr cut_index]]
      lappend round_cells [$inst getName]
      set output [odb::dbNet_create $block eco_clock_cut_net_$cut_index]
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
      lappend copies [$inst getName]
      lappend text "[llength $members] to [$inst getName]"
    }
    $leaf setDoNotTouch [lindex $kept 0]
    $net setDoNotTouch [lindex $kept 1]
    dict set edited $net_name 1
    foreach term [$leaf getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        dict set edited [[$term getNet] getName] 1
      }
    }
    lappend cut_parts [list [$leaf getName] $copies]
    puts [format "ECO: clock net %s (%.1f ps at %s) cut in %d: %s" $net_name $worst $worst_pin [llength $groups] \
      [join $text {, }]]
  }

  # A bigger driver is placed again where it fits, and its nets are routed again.
  foreach name $round_resized {
    foreach term [[$block findInst $name] getITerms] {
      if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
        dict set edited [[$term getNet] getName] 1
      }
    }
  }
  if {[dict size $edited]} {
    # Only this round's new and bigger cells are placed.
    set placed [concat $round_cells $round_resized]
    if {![llength $placed]} {
      error "ECO: round $round edited nets and placed no cell"
    }
    route_edits $edited [join [lmap name $placed {
      string cat ^ [regsub -all {[][\\$^.*+?(){}|]} $name {\\&}] $
    }] |]
    clock_extraction round$round
  } else {
    global_route -end_incremental
  }
}

# ARRIVALS KEPT
# On the extraction of the routed edits, each part of a cut net or a split leaf is compared with the arrivals before the edits at
# the register clock pins behind it: the driver's own part (its loads but the copies) and each copy's part. A
# part whose registers come earlier than before takes its driver's slower twin, SLVT to LVT to RVT, while every
# input on the driver's net stays within TOP_ECO_CLOCK_SLEW_LIMIT. Twins have the same footprint and pins, so
# no wire changes. The drivers are taken from the highest down (earliest arrival first), and a driver before
# its copies, since a slower driver delays every part below it.
set earlier 0
set ranked {}
foreach cut [concat [lmap name $resized {list $name {}}] $cut_parts] {
  set output [get_pins -of_objects [get_cells [lindex $cut 0]] -filter "direction == output"]
  lappend ranked [list [get_property $output arrival_max_rise] $cut]
}
foreach item [lsort -real -increasing -index 0 $ranked] {
  set cut [lindex $item 1]
  lassign $cut leaf copies
  foreach part [concat [list $leaf] $copies] {
    set inst [$block findInst $part]
    set output [get_pins -of_objects [get_cells $part] -filter "direction == output"]
    set pins [registers_below $output [expr {$part eq $leaf ? $copies : {}}]]
    if {![llength $pins]} {
      puts "ECO: part of $part has no registers behind it"
      continue
    }
    set change [part_change $pins]
    while {$change < 0} {
      set old [$inst getMaster]
      set new [slower_twin $old]
      if {$new eq "NULL"} break
      $inst swapMaster $new
      if {[net_worst_slew $part] > $clock_limit} {
        $inst swapMaster $old
        break
      }
      set change [part_change $pins]
    }
    if {$change < 0} {
      incr earlier
    }
    puts [format "ECO: part of %s (%s), %d registers, arrival changed by %+.1f ps at least, inputs at most %.1f ps" \
      $part [[$inst getMaster] getName] [llength $pins] $change [net_worst_slew $part]]
  }
}
# Every register and bank clock pin against its arrival before the edits.
set least 1e30
set most -1e30
set moved_earlier 0
foreach pin $reference_pins {
  set name [get_full_name $pin]
  set change [expr {[get_property $pin arrival_max_rise] - [dict get $reference_arrivals $name]}]
  if {$change < -0.05} {
    incr moved_earlier
  }
  if {$change < $least} {
    set least $change
    set least_pin $name
  }
  if {$change > $most} {
    set most $change
    set most_pin $name
  }
}
puts [format "ECO: %d parts with registers earlier than before the edits; over %d clock pins, %d earlier by more than 0.05 ps, the arrival moved by %+.2f ps (%s) to %+.2f ps (%s)" \
  $earlier [dict size $reference_arrivals] $moved_earlier $least $least_pin $most $most_pin]

report_stage_timing eco
write_db $results/8_eco.odb

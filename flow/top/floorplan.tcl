source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SYNTHESIZED CELLS
# Kept by name, so that later stages can count what they add.
set listing [open $results/synthesized_cells.txt w]
foreach inst [$block getInsts] {
  puts $listing [$inst getName]
}
close $listing

# BANK OUTLINE
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    lappend banks [$inst getName] $inst
  }
}
set banks [lsort -dictionary -stride 2 -index 0 $banks]
if {[llength $banks] != 16} {
  error "expected eight llc_bank instances, found [expr {[llength $banks] / 2}]"
}
set bank_master [[lindex $banks 1] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set site_width 0.054
set row_height 0.270

# SPINE AND DIE
# At the east end the spine carries the AXI4 ports of all eight banks (about 420 bits each: AW and AR 64,
# W 146, B 7 and R 136) and, just west of the east banks, their request (about 230 bits in) and response
# (about 140 bits out) buses: about 3,500 west-east wires. M4 (48 nm pitch) and M6 (64 nm) give 36.5 tracks
# a micron, and at 60% use of them that is 160 um. M2 stays with the cells.
set spine_rows [expr {int(ceil(160.0 / $row_height))}]
set spine_height [expr {$spine_rows * $row_height}]

# Bank origins sit on a common multiple of the site width and the M5 pitch (0.432 um), so that the bank
# pins land on the top's M5 tracks; channels between banks and at the row ends stay at most 12 um.
set grid 0.432
set channel_limit 12.0
set bank_pitch [expr {floor(($bank_width + $channel_limit) / $grid) * $grid}]
set row_start [expr {floor($channel_limit / $grid) * $grid}]
set channel [expr {$bank_pitch - $bank_width}]
set die_width [expr {ceil((2 * $row_start + 4 * $bank_width + 3 * $channel) / $site_width) * $site_width}]
set die_height [expr {2 * $bank_height + $spine_height}]
set spine_bottom $bank_height
set spine_top [expr {$bank_height + $spine_height}]
puts [format "die %.3f x %.3f um, bank %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $bank_width $bank_height $channel $spine_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# BANK PLACEMENT
# u_bank0-3 west to east above the spine, u_bank4-7 below it mirrored about x, pin edges facing the spine.
foreach {name inst} $banks {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$row_start + $column * $bank_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x 0] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# ROWS IN THE SPINE ONLY
# Two rows stay free along each bank edge for access to the bank pins.
set row_halo [expr {2 * $row_height}]
foreach row [$block getRows] {
  set y [um [lindex [$row getOrigin] 1]]
  if {$y < $spine_bottom + $row_halo || $y + $row_height > $spine_top - $row_halo + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# BANK CHANNELS
# Channels between banks and at the row ends hold no cells.
foreach {bottom top} [list 0 $bank_height $spine_top $die_height] {
  set left 0
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$row_start + $column * $bank_pitch}]
    create_blockage -region [list $left $bottom $x $top]
    set left [expr {$x + $bank_width}]
  }
  create_blockage -region [list $left $bottom $die_width $top]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

# SCAN FLOPS
# Every top flop but the reset synchronizers' becomes a scan flop before placement, so that the groups
# below and the placer see the cells that will be stitched.
source [file join [file dirname [info script]] .. scan swap_flops.tcl]
scan_swap_flops scan_en {*reset_sync*}
# Gates that synthesis added come with their test enable tied low. Left so in run N, three of the top's
# chains shifted nothing in the project's scan shift check: the flops behind 108 such gates never clocked.
scan_connect_clock_gates scan_en

# CLOCK GATES
# Synthesis maps every inferred gate to the smallest cell. Each drives 45 to 140 registers through its own
# small tree, and behind an x1 gate that tree began at over 140 ps of slew, so the gates take the largest
# SLVT cell with the same pins.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne [$gate_master getName]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates resized: $gates"

# SPINE END GROUPS
# Registers found from the data flow: those at the AXI4 ports and the banks' AXI4 pins form the east group,
# one band a bank. Everything else sits in the west group with the requester and APB ports and the
# crossbars. The groups hold the cells only through global placement.
set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne "llc_bank"} {
    dict set registers [get_full_name $cell] 1
  }
}
proc registers_at {ports pins} {
  set found {}
  set cells [concat \
    [get_fanout -from $ports -endpoints_only -only_cells] \
    [get_fanin -to $ports -startpoints_only -only_cells] \
    [get_fanout -from $pins -endpoints_only -only_cells] \
    [get_fanin -to $pins -startpoints_only -only_cells]]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::registers $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

# A register that serves both ends stays in the west group.
set east_found [registers_at [get_ports axi*] [get_pins u_bank*/axi_*]]
set west_found [registers_at [get_ports {port* apb_p*}] [get_pins {u_bank*/req_* u_bank*/rsp_*}]]
set east_registers [lmap name $east_found {if {$name in $west_found} continue; set name}]
puts "registers at both ends, placed with the west group: [expr {[llength $east_found] - [llength $east_registers]}]"

# EAST BANDS
# The east strip is cut into one band a bank, stacked in the order of the east edge's ports. Each bank's
# bus then runs along the spine at the height of its band and ends in its own slice beside its ports, and a
# slice's select and clock nets stay within its band. With the slices mixed over the whole strip, global
# routing asked for five to seven times the tracks at the strip's corners under u_bank3 and u_bank7.
set east_order {}
foreach {group patterns} $east_edge {
  regexp {^axi(\d+)$} $group -> bank
  lappend east_order $bank
}
set area 0.0
foreach register $east_registers {
  set master [[$block findInst $register] getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set usable_height [expr {$spine_height - 2 * $row_halo}]
set strip_width [expr {max(30.0, ceil($area / (0.1 * $usable_height) / $grid) * $grid)}]
set band_height [expr {floor($usable_height / [llength $east_order] / $row_height) * $row_height}]
set east_set [dict create {*}[concat {*}[lmap name $east_registers {list $name 1}]]]
set placed_east 0
foreach bank $east_order {
  set members {}
  foreach name [registers_at [get_ports axi${bank}_*] [get_pins u_bank${bank}/axi_*]] {
    if {[dict exists $east_set $name]} {
      lappend members $name
    }
  }
  set bottom [expr {$spine_top - $row_halo - ([lsearch $east_order $bank] + 1) * $band_height}]
  set box [list [expr {$die_width - $strip_width}] $bottom $die_width [expr {$bottom + $band_height}]]
  set region [odb::dbRegion_create $block spine_east_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region spine_east_$bank]
  foreach register $members {
    $group addInst [$block findInst $register]
  }
  incr placed_east [llength $members]

  # The slice's multiplexers and enables join its band too. Those that drive the bank's inputs were drawn
  # west to the bank pins, out of the strip, with the select and entry wires of all eight slices behind them.
  set logic 0
  foreach cell [concat \
    [get_fanin -to [get_pins -filter "direction == input" u_bank${bank}/axi_*] -only_cells] \
    [get_fanout -from [get_pins -filter "direction == output" u_bank${bank}/axi_*] -only_cells] \
    [get_fanout -from [get_ports -filter "direction == input" axi${bank}_*] -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" axi${bank}_*] -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $registers [get_full_name $cell]] || [string match ICG* [[$inst getMaster] getName]]} continue
    $group addInst $inst
    incr logic
  }
  puts [format "spine_east_%s: %d registers and %d other cells, band %.1f to %.1f um, strip %.1f um wide" \
    $bank [llength $members] $logic [lindex $box 1] [lindex $box 3] $strip_width]
}
# The slices' own state (pointers and flags that meet no port or pin) and their clock gates join the band
# that holds most of the cells that they share nets with, over as many passes as the slice has levels of
# logic. Left to the west group, a pointer and its gates sat 1,200 um from their slice.
proc neighbor_groups {inst} {
  set counts {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set neighbor [$other getInst]
      if {$neighbor eq $inst || [[$neighbor getMaster] isBlock]} continue
      set group [$neighbor getGroup]
      dict incr counts [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
  }
  return $counts
}
for {set pass 0} {$pass < 3} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    set counts [neighbor_groups $inst]
    set best ""
    set most 0
    dict for {name count} $counts {
      if {$name ne "" && $count > $most} {
        set best $name
        set most $count
      }
    }
    set others [expr {[tcl::mathop::+ 0 {*}[dict values $counts]] - $most}]
    if {$best ne "" && $most > $others} {
      [$block findGroup $best] addInst $inst
      incr joined
    }
  }
  puts "east bands, pass $pass: $joined more cells"
}
if {$placed_east != [llength $east_registers]} {
  puts "east registers in no bank's band, left to the placer: [expr {[llength $east_registers] - $placed_east}]"
}

# RESET COPIES
# The core reset's copies, one beside each bank's rst_n pin and one at the inner edge of the east strip for the
# AXI4 slices, each with the cells between it and its loads. From the synchronizer at the west end one cycle
# did not reach u_bank3 and the east slices (run N, -61 ps at the slow corner). Like the end groups, these
# regions hold their cells only through global placement.
proc reset_copy_group {name box names} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach full $names {
    set inst [$::block findInst $full]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $::registers $full] && ![string match u_core_reset_sync_* $full]} continue
    $group addInst $inst
    incr count
  }
  if {$count < 1} {
    error "$name: the copy's flop was not found"
  }
  puts [format "%s: %d cells in (%.1f %.1f) to (%.1f %.1f)" $name $count {*}$box]
}
# The copy's cells are those between it and what it resets: the cone into the bank's rst_n pin, or the
# cells that the slices' copy drives before its net fans out.
set copy_height 3.0
foreach {name inst} $banks {
  regexp {(\d+)$} $name -> index
  set pin [[$inst findITerm rst_n] getBBox]
  set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  if {$index < 4} {
    set top_y [expr {$spine_top - $row_halo}]
    set box [list [expr {$pin_x - 6.0}] [expr {$top_y - $copy_height}] [expr {$pin_x + 6.0}] $top_y]
  } else {
    set bottom_y [expr {$spine_bottom + $row_halo}]
    set box [list [expr {$pin_x - 6.0}] $bottom_y [expr {$pin_x + 6.0}] [expr {$bottom_y + $copy_height}]]
  }
  set cone [lmap cell [get_fanin -to [get_pins $name/rst_n] -only_cells] {get_full_name $cell}]
  reset_copy_group reset_copy_$index $box $cone
}
set copy [get_cells u_core_reset_sync_slices.stage*]
if {[llength $copy] != 1} {
  error "expected one flop in u_core_reset_sync_slices, found [llength $copy]"
}
# The slices' copy: the flop and the gates after it while each net drives no more than four pins.
set copy_inst [$block findInst [get_full_name $copy]]
set copy_cells [list [$copy_inst getName]]
set front [list $copy_inst]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set loads [lmap load [[$term getNet] getITerms] {if {[$load isInputSignal]} {set load} else continue}]
      if {[llength $loads] > 4} continue
      foreach load $loads {
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock] || [lsearch -exact $next $cell] >= 0} continue
        lappend copy_cells [$cell getName]
        lappend next $cell
      }
    }
  }
  set front $next
}
set strip_x [expr {$die_width - $strip_width}]
set middle_y [expr {$spine_bottom + $spine_height / 2}]
reset_copy_group reset_copy_slices [list [expr {$strip_x - 8.0}] [expr {$middle_y - $copy_height / 2}] $strip_x \
  [expr {$middle_y + $copy_height / 2}]] $copy_cells
# The logic between the copies and the registers that they reset stays out of the west group and is left to
# the placer. In the west group the slices' reset gates took the slices' copy 500 um west and back (run O,
# global routes: -383 ps).
set copy_cone {}
foreach cell [get_fanout -from [get_pins -of_objects [get_cells u_core_reset_sync_*.stage*] -filter "direction == output"] \
    -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $registers [get_full_name $cell]]} continue
  dict set copy_cone [$inst getName] 1
}
puts "logic behind the reset copies left to the placer: [dict size $copy_cone] cells"

# WEST GROUP
# The west group's strip holds its registers at 10% density, as the east strip does, and beside them all
# the logic that no east band took: the port stages, both crossbars, the register file and the table copy,
# at 25%. Left outside, that logic was kept out of the strip by the placer and packed against its inner
# edge at four times the density, where global routing then overflowed on every layer.
proc cell_area {names} {
  set area 0.0
  foreach name $names {
    set master [[$::block findInst $name] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
# The reset synchronizers and the few registers that serve both ends join it too, beside the reset pins.
# The core synchronizer's second stage and the gates behind it are left to the placer: they reset every
# register and bank, and held at the west end the reset took 900 ps through 30 buffers to u_bank3 and the
# east slices.
set register_insts {}
foreach name [dict keys $registers] {
  dict set register_insts [[$block findInst $name] getName] 1
}
# The cone is the stage and the gates that follow it while its net drives no more than four pins.
set reset_stage [$block findInst [get_full_name [get_cells u_core_reset_sync.stage2\$*]]]
set reset_cone [dict create [$reset_stage getName] 1]
set front [list $reset_stage]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set loads [lmap load [[$term getNet] getITerms] {if {[$load isInputSignal]} {set load} else continue}]
      if {[llength $loads] > 4} continue
      foreach load $loads {
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock] || [dict exists $register_insts [$cell getName]] || [dict exists $reset_cone [$cell getName]]} continue
        dict set reset_cone [$cell getName] 1
        lappend next $cell
      }
    }
  }
  set front $next
}
puts "reset cone left to the placer: [dict size $reset_cone] cells"
set west_registers {}
set west_logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
  if {[dict exists $reset_cone [$inst getName]] || [dict exists $copy_cone [$inst getName]]} continue
  if {[dict exists $register_insts [$inst getName]]} {
    lappend west_registers [$inst getName]
  } else {
    lappend west_logic [$inst getName]
  }
}
set usable_height [expr {$spine_height - 2 * $row_halo}]
set west_width [expr {max(30.0, ceil(([cell_area $west_registers] / 0.1 + [cell_area $west_logic] / 0.25) \
  / $usable_height / $grid) * $grid)}]
set region [odb::dbRegion_create $block spine_west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 [expr {round($spine_bottom * $dbu)}] [expr {round($west_width * $dbu)}] \
  [expr {round($spine_top * $dbu)}]
set west_group [odb::dbGroup_create $region spine_west]
foreach name [concat $west_registers $west_logic] {
  $west_group addInst [$block findInst $name]
}
puts [format "spine_west: %d registers and %d other cells, strip %.1f um wide" \
  [llength $west_registers] [llength $west_logic] $west_width]

# PINS
# Pins take M4 and M6 tracks across the spine's height. The ports of each edge keep the order of the
# pin order table, spread evenly over the free tracks.
proc edge_slots {layer_offsets low high} {
  set slots {}
  foreach {layer offset pitch} $layer_offsets {
    set y [expr {$offset + ceil(($low - $offset) / $pitch) * $pitch}]
    while {$y <= $high} {
      lappend slots [list $y $layer]
      set y [expr {$y + $pitch}]
    }
  }
  return [lsort -real -decreasing -index 0 $slots]
}

proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      set ports [get_ports -quiet "${pattern}\[*\]"]
    }
    if {![llength $ports]} {
      error "pin order names $pattern, which is not a port of llc_top"
    }
    lappend bits {*}[lsort -dictionary [lmap port $ports {get_full_name $port}]]
  }
  return $bits
}

proc place_edge {bits slots x} {
  set count [llength $bits]
  if {$count > [llength $slots]} {
    error "$count pins for [llength $slots] track slots"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $step + $step / 2)}]] y layer
    place_pin -pin_name [lindex $bits $i] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Pins are snapped onto the die edge by half their length, which is expected.
suppress_message PPL 70
set tracks {M4 0.012 0.048 M6 0.016 0.064}
set edge_margin 2.0
set middle [expr {$spine_bottom + $spine_height / 2}]
set middle [expr {0.016 + round(($middle - 0.016) / 0.064) * 0.064}]
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -force_to_die_boundary

set north {}
set south {}
set side north
foreach {group patterns} $west_edge {
  if {$group eq "clock"} {
    set side south
    continue
  }
  lappend $side {*}[port_bits $patterns]
}
place_edge $north [edge_slots $tracks [expr {$middle + 1.0}] [expr {$spine_top - $edge_margin}]] 0
place_edge $south [edge_slots $tracks [expr {$spine_bottom + $edge_margin}] [expr {$middle - 1.0}]] 0

set east {}
foreach {group patterns} $east_edge {
  lappend east {*}[port_bits $patterns]
}
place_edge $east [edge_slots $tracks [expr {$spine_bottom + $edge_margin}] [expr {$spine_top - $edge_margin}]] $die_width

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {$bterm getName} else continue
}]
if {[llength $unplaced]} {
  error "ports left out of the pin order: $unplaced"
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
report_design_area

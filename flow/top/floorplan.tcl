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

# SPINE END GROUPS
# Registers found from the data flow: those at the AXI4 ports and the banks' AXI4 pins form the east group;
# those at the requester and APB ports and the banks' request and response pins form the west group.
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

# A register that serves both ends, such as a reset synchronizer, joins neither group.
set east_found [registers_at [get_ports axi*] [get_pins u_bank*/axi_*]]
set west_found [registers_at [get_ports {port* apb_p*}] [get_pins {u_bank*/req_* u_bank*/rsp_*}]]
set east_registers [lmap name $east_found {if {$name in $west_found} continue; set name}]
set west_registers [lmap name $west_found {if {$name in $east_found} continue; set name}]
set both_ends [expr {[llength $east_found] - [llength $east_registers]}]
puts "registers at both ends, left to the placer: $both_ends"

# Each group gets a full-height strip at its end of the spine, sized for its registers at 10% density.
# The buses of all eight banks converge on these strips, so routes rather than cells fill them: at 30%
# the east strip was 36 um wide and its corner by bank 3 asked for over five times the tracks there.
proc group_region {name registers side} {
  set area 0.0
  foreach register $registers {
    set master [[$::block findInst $register] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set usable [expr {$::spine_height - 2 * $::row_halo}]
  set width [expr {max(30.0, ceil($area / (0.1 * $usable) / $::grid) * $::grid)}]
  if {$side eq "west"} {
    set box [list 0 $::spine_bottom $width $::spine_top]
  } else {
    set box [list [expr {$::die_width - $width}] $::spine_bottom $::die_width $::spine_top]
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst [$::block findInst $register]
  }
  puts [format "%s: %d registers, %.0f um2, strip %.1f um wide" $name [llength $registers] $area $width]
}
group_region spine_west $west_registers west
group_region spine_east $east_registers east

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

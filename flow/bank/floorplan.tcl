source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/common/bank_pins.tcl

bank_read_libraries
read_verilog $::env(BANK_NETLIST)
link_design llc_bank
bank_read_constraints
file mkdir $::env(BANK_BUILD)/reports
bank_write_netlist_names

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc net_on {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# CORE SIZE
# The core is sized from the synthesized cells and the macros, at the starting utilization and aspect.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(BANK_UTILIZATION)}]

set site_width 0.054
set row_height 0.270
set core_width [expr {sqrt($core_area * $::env(BANK_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]

set margin $::env(BANK_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
bank_set_layers

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# DATA MACROS
# Macros on one write-data net form a lane and sit in one column, the lane's first two
# groups in the lower row and the other two above, each pair with its pin edges facing the
# lane's channel.
set data_macros [macros_of fakeram_256x128]
set lanes [dict create]
foreach inst $data_macros {
  dict lappend lanes [net_on $inst {wd_in[0]}] $inst
}
set lane_list {}
dict for {net members} $lanes {
  lappend lane_list $members
}
set lane_list [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $lane_list]

set data_master [[lindex $data_macros 0] getMaster]
set macro_width [um [$data_master getWidth]]
set macro_height [um [$data_master getHeight]]
set channel $::env(BANK_LANE_CHANNEL)
set lane_count [llength $lane_list]
# Neighbouring lanes and the two rows keep a small gap, since abutting macros put their M4
# obstructions closer than the wide-metal spacing.
set gap $::env(BANK_MACRO_GAP)
set lane_pitch [expr {2 * $macro_width + $channel + $gap}]
set block_width [expr {$lane_count * $lane_pitch - $gap}]
set block_left [expr {$core_left + ($core_width - $block_width) / 2.0}]
set block_left [expr {$core_left + round(($block_left - $core_left) / $site_width) * $site_width}]

# Pins on M4 lie on tracks 0.012 um past each 0.048 um. A macro flipped about x needs its
# origin 0.024 um past the track step, so the upper row sits a little under the core top.
set m4_pitch 0.048
set upper_bottom [expr {$core_top - $macro_height}]
set upper_bottom [expr {floor(($upper_bottom - 0.024) / $m4_pitch) * $m4_pitch + 0.024}]
set lower_bottom [expr {floor(($upper_bottom - $macro_height - $gap) / $m4_pitch) * $m4_pitch}]

set lane_index 0
foreach members $lane_list {
  if {[llength $members] != 4} {
    error "lane [lindex $members 0] has [llength $members] macros, not 4"
  }
  set left [expr {$block_left + $lane_index * $lane_pitch}]
  set right [expr {$left + $macro_width + $channel}]
  lassign $members lower_left lower_right upper_left upper_right
  place_macro -macro_name [$lower_left getName] -location [list $left $lower_bottom] -orientation MY -exact
  place_macro -macro_name [$lower_right getName] -location [list $right $lower_bottom] -orientation R0 -exact
  place_macro -macro_name [$upper_left getName] -location [list $left $upper_bottom] -orientation R180 -exact
  place_macro -macro_name [$upper_right getName] -location [list $right $upper_bottom] -orientation MX -exact

  # The channel carries the lane's pin wires. Its soft blockage keeps global placement out
  # and leaves the rows to the hold buffers of the macro inputs.
  create_blockage -region [list [expr {$left + $macro_width}] $lower_bottom $right $core_top] -soft
  incr lane_index
}

# TAG AND NRU MACROS
# Stacked in the north-west corner, flush with the top and west edges, pins facing east into
# the gap beside the first lane. The west column below them is left to the request queue and
# the tag pipeline, next to the request pins, and no logic sits beyond the macros, whose
# traffic would otherwise have to squeeze past them.
set column_top $core_top
foreach inst [concat [macros_of fakeram7_64x256] [macros_of fakeram7_64x28]] {
  set height [um [[$inst getMaster] getHeight]]
  set column_top [expr {floor(($column_top - $height) / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name [$inst getName] -location [list $core_left $column_top] -orientation MY -exact
  set column_top [expr {$column_top - $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Rows keep the halo from every macro edge. Row pieces too short for a tap are dropped, so
# no cell lands out of a tap's reach.
set halo $::env(BANK_MACRO_HALO)
tapcell -distance $::env(BANK_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

bank_place_pins

bank_save 1_floorplan
report_design_area

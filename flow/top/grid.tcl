set checkpoint 1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bank_tops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_bank"} continue
  [$inst getBBox] yMax
}]
set spine_bottom [expr {[tcl::mathfunc::min {*}$bank_tops] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND TOP GRID
# M1 and M2 rails under the cells, M5 and M6 straps in the spine, M7 straps over spine and banks, and
# M8 and M9 straps fed from the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
# In the spine, M6 joins the M5 straps to M7 every 10.8 um for each rail. At every 21.6 um, the rows between a
# bank's edge and the first M6 strap hung on 15 um of M5 strap, and the east end's hold buffers dropped 1.8%.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 \
  -offset [expr {fmod($spine_bottom + 2.7, 10.8)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 carries each bank's current sideways to the M9 straps: sign-off draws a bank's current where its
# supply straps cross its middle, so the whole bank feeds one M7 strap of each rail. At 1.6 um every 25 um
# the M8 straps left 3.0% of drop at the banks' centres, at 2 um (the layer's widest) every 6.25 um 0.8%.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.125

# M9 straps lie under the bump columns: VSS under the even columns, VDD under the odd ones. Each column
# has three straps of 2 um, the layer's widest, 5 um apart under its 16 um pad; closer than that, the grid
# generator drops every second one.
set bumps [bump_array $die_width $die_height]
set first_column [lindex $bumps 0 1]
foreach shift {-5.0 0.0 5.0} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr {$bump_column_pitch - 2.0}] \
    -pitch [expr {2 * $bump_column_pitch}] -offset [expr {$first_column + $shift}]
}

# Vias between M6 and M7 and between M8 and M9 are spaced by hand, because the generated arrays break
# the cut spacing of V6 (45 nm) and the stream-out of V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANK SUPPLY PINS
# The top's M7 straps cross the banks' M6 supply pins.
define_pdn_grid -name bank -macro -cells llc_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

proc dbu_of {value} {
  return [expr {round($value * $::dbu)}]
}

# POWER SOURCES
# Three feed points on each M9 strap under a bump's pad, at its middle and a quarter of the pad to either
# side, for the sign-off configuration's power.sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set sources {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net x y
  set under 0
  foreach strap [dict get $straps $net] {
    lassign $strap x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2.0 / $dbu}]
    if {abs($middle - $x) > $bump_size / 2 || [dbu_of $y] <= $y0 || [dbu_of $y] >= $y1} continue
    incr under
    foreach offset [list [expr {-$bump_size / 4}] 0 [expr {$bump_size / 4}]] {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $middle [expr {$y + $offset}]]
    }
  }
  if {$under != 3} {
    error "bump of $net at ($x, $y) lies over $under M9 straps of its net, not 3"
  }
}

# Each feed point must lie inside an M9 strap of its own net, off the strap's edges; the stage fails
# otherwise.
foreach net {VDD VSS} {
  set missed 0
  foreach point [dict get $sources $net] {
    lassign [string map {[ "" ] "" , ""} $point] layer x y
    set x [dbu_of $x]
    set y [dbu_of $y]
    set inside 0
    foreach box [dict get $straps $net] {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr missed
      if {$missed == 1} {
        puts "feed point $point of $net lies inside no M9 strap of $net"
      }
    }
  }
  if {$missed} {
    error "$missed of [llength [dict get $sources $net]] feed points of $net lie inside no M9 strap of $net"
  }
}
set channel [open $results/power_sources.toml w]
puts $channel "# Generated by flow/top/grid.tcl from the bump grid; signoff/llc_top.power.toml is a copy."
puts $channel {[power]}
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
puts "bumps: [llength $bumps], feed points written to $results/power_sources.toml"

write_db $results/2_grid.odb
write_def $results/2_grid.def

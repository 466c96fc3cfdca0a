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
# M8 and M9 straps fed from the bumps. The spine's M6 straps are sparse because M6 carries its longest
# west-east wires.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 10.512 -pitch 21.6 \
  -offset [expr {fmod($spine_bottom + 5.4, 21.6)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.25

# M9 straps lie under the bump columns: VDD under the even columns, VSS under the odd ones.
set bumps [bump_array $die_width $die_height]
set first_column [lindex $bumps 0 1]
set m9_width 1.6
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_column_pitch - $m9_width}] \
  -pitch [expr {2 * $bump_column_pitch}] -offset [expr {$first_column - $m9_width / 2}]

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

# POWER SOURCES
# One feed point where each bump's strap passes under the pad and one at either side of it, for the
# sign-off configuration's power.sources.
set sources {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net x y
  foreach offset [list [expr {-$bump_size / 4}] 0 [expr {$bump_size / 4}]] {
    dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
  }
}
set channel [open $results/power_sources.toml w]
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
puts "bumps: [llength $bumps], feed points written to $results/power_sources.toml"

write_db $results/2_grid.odb
write_def $results/2_grid.def

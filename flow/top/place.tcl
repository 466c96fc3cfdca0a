set checkpoint 2_grid.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] repeaters.tcl]

# ROUTING LAYERS
# Signals route on M2-M7 and M8-M9 carry power only. M2 is mostly left to the cells' own wiring.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3-M7 0.25

# GLOBAL PLACEMENT
# The placer weights nets by timing but leaves the netlist alone: its own buffering strings weak
# buffers every 50 um along the spine buses, so repeaters come from the repair steps below.
# The spine is about a tenth full, so a low target density spreads the end groups over their strips
# rather than packing them against the inner edge, under the AXI4 pins of u_bank3 and u_bank7.
global_placement -timing_driven -density 0.2 -keep_resize_below_overflow 0

# SCAN CHAINS
# Stitched by location once the flops have their places, in bands as high as one bank's band of the
# east strip.
source [file join [file dirname [info script]] scan.tcl]
scan_stitch_top 20.0

# END GROUPS RELEASED
# The legalizer keeps every cell outside a group out of the group's region, so the regions go once the
# registers have their places. Left in place, the spine repeaters, repair buffers and multiplexers of the
# strips piled up along their inner edges, 28,000 cells within 30 um of the east strip, where global
# routing then asked for two to four times the tracks on every layer.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SPINE REPEATERS
# At the slow corner, derated, on the mean of M4 and M6 (16 ohm/um), a chain of BUFx12f LVT takes about
# 0.6 ps/um at a 100 um pitch. Routed, a tenth of its wires came out longer or on M4 alone, and 650 inputs
# saw 100 to 120 ps of slew against the 90 ps limit. At 80 um seven inputs still saw 90 to 98 ps (run O3), so
# the pitch is 75 um. Chains of six or more, the hops
# between the banks and the far end of the spine, take SLVT, which gains about 13%; the top's SLVT share
# stays near 20%.
# Far loads within the spine's height of each other share one chain, such as the four port response
# registers behind one bank output.
plan_repeaters [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] 6 \
  75.0 160.0
detailed_placement

# The repeaters and the wires between them are kept from here on. The repairs below time the spine on
# placement estimates, which leave out the detours of global routing: they resized the repeaters down to
# RVT BUFx6f and strung rebuffers between them, and an 844 um hop took 1,170 ps instead of about 560. The
# last net of each chain, to the loads, stays free for repair: kept, it left 4,000 pins over the slew limit.
set_dont_touch [get_cells spine_rep_*]
foreach net [get_nets spine_rep_net_*] {
  set inner 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match spine_rep_* [get_full_name [get_property $pin instance]]]} {
      set inner 0
    }
  }
  if {$inner} {
    set_dont_touch $net
  }
}

# PORT BUFFERS
# Every port gets a buffer of its own, as the sign-off's electrical check asks.
buffer_ports


# SIZING AND REPAIR
# repair_design mends slew with the smallest buffer that meets the limit, which on the spine strings a
# BUFx5 every 55 um at about 1 ps/um. Without the buffers under x6 its chains come out near the planned ones.
# The repair goes by the worst end and gives up on those beside it once that end seems out of reach; the
# setting below, kept in the database for the later repairs, has it close every end within reach.
tool_repair_close_reachable

estimate_parasitics -placement
set_dont_use $small_buffers
repair_design

# Setup repair removes no buffers: left free, it took out port buffers and the scan enable's tree, which is
# idle in this mode and then reached 150 ps of slew.
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement -verbose
report_cell_kinds $reports/place_cells.rpt
write_db $results/3_place.odb
write_def $results/3_place.def

# TRIAL ROUTES
# Global routes give the spine nets their layers for the timing report. The clock is still ideal and its
# net is left unrouted.
global_route -allow_congestion -skip_large_fanout_nets 1000
write_db $results/3_place.odb

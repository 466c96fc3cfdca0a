# EXTRACTION FOR THE POST-ROUTE ECO (OpenROAD)
# The router's own extraction takes the kit's technology LEF as it is, whose cut layers have no resistance,
# and read 48.6 ps at spine_rep_1789_3/A where sign-off read 91.4 ps (top run TP4); giving the cut layers a
# resistance in the router's database changed nothing (top run TP7). This session reads the routed DEF into
# OpenROAD, puts the kit's per-via resistances (the set_layer_rc -via lines of the platform's setRC.tcl, in the
# libraries' unit of kilohms) on the cut layers, extracts with the kit's rules and writes the SPEF that the
# ECO stage judges the spine hops on.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
# The routed top by default; the ECO stage's clock mends give another DEF and SPEF, and EXTRACT_VIAS = lef, which
# keeps the technology LEF's own cut resistances, as the project's clock slew check reads them.
set def [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$::env(TOP_RESULTS)/8_detail_route.def"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$::env(TOP_RESULTS)/8_detail_route.spef"}]
set vias [expr {[info exists ::env(EXTRACT_VIAS)] ? $::env(EXTRACT_VIAS) : "kit"}]
read_def $def

if {$vias eq "kit"} {
  set channel [open $platform/setRC.tcl r]
  set text [read $channel]
  close $channel
  set cuts 0
  foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "extract: cut layer $layer of setRC.tcl is not in the technology"
    }
    $tech_layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
  if {$cuts == 0} {
    error "extract: no via resistance in $platform/setRC.tcl"
  }
  puts "extract: the kit's via resistances on $cuts cut layers"
} elseif {$vias ne "lef"} {
  error "extract: EXTRACT_VIAS is kit or lef, not $vias"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

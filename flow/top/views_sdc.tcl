source [file join [file dirname [info script]] .. common deliver_sdc.tcl]

# One corner a session, on the parasitics of that corner's views. The functional constraints are read once,
# behind the tree, with their driving cells, as sign-off reads them.
set corner $::env(TOP_CORNER)
set platform $::env(PLATFORM_DIR)
set views $::env(TOP_VIEWS)
set_thread_count $::env(THREADS)

# LIBRARIES
set library_dir $platform/lib/NLDM
set process [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $group]] 0]
  }
}
read_liberty $::env(BANK_LIB)

# FINAL DATABASE
read_db $::env(TOP_RESULTS)/10_mend.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $views/llc_top_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# DELIVERED CONSTRAINTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
deliver_sdc $::env(TOP_SDC) $views/llc_top_$corner.sdc $corner

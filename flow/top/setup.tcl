# The router's own commands stand in the tools' folder.
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]

set platform $::env(PLATFORM_DIR)
set results $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# LIBRARIES BY CORNER
# Clock buffers come from SLVT, repair may use LVT and SLVT within the share that the specification allows.
# A report of one corner loads that corner alone.
set corners [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : {ss ff}}]
define_corners {*}$corners
set library_dir $platform/lib/NLDM
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      set pattern asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $group]
      read_liberty -corner $corner [lindex [glob $library_dir/$pattern] 0]
    }
  }
  read_liberty -corner $corner [dict get [list ss $::env(BANK_LIB_SLOW) ff $::env(BANK_LIB_FAST)] $corner]
}

# DESIGN
if {[info exists checkpoint]} {
  read_db $results/$checkpoint
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(BANK_LEF)
  read_verilog $::env(TOP_NETLIST)
  link_design llc_top
}

# WIRE MODEL
# Spine wires run west-east on M4 and M6 and north-south on M5 and M7, so the estimate before routing
# takes the mean of each pair.
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops power analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layers {M6 M7}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Buffers under x6 make slow chains on the spine's long wires; setup and slew repairs go without them, hold
# repair may use them.
set small_buffers {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}

# Electrical repair with the test ports free. The functional mode holds scan_en and scan_mode by case
# analysis, which leaves their nets and every net they hold constant out of the repair, yet they must shift
# and switch within the slew limit (an INVx1 on scan_mode reached 256 ps).
proc repair_design_with_test_ports {} {
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  repair_design
  set_case_analysis 0 $test_ports
}

# Fill for the rows, largest first, in each threshold voltage's implant.
set fill_cells [concat {*}[lmap vt {R L SL} {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]

# CONSTRAINTS
# Behind the tree the port budgets count from a register at the mean clock arrival, which the constraints pick
# when they are read. A stage past the tree therefore names the wires that it starts from, and the constraints
# are read once those are estimated: a delay with a reference pin can't be read twice in one session.
if {[info exists parasitics]} {
  set ::clock_tree_built 1
  estimate_parasitics -$parasitics
}
read_sdc $::env(TOP_SDC)
if {[info exists parasitics]} {
  set_propagated_clock [all_clocks]
}

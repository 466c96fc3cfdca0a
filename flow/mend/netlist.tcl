# MEND OF THE SYNTHESIZED NETLIST
# The base netlist takes the same mend as the routed database (flow/mend/mend.py), so that the netlist that
# the layout implements stands beside it: MEND_BASE is read with the LEFs in MEND_LEFS, mended from the
# reference MEND_REFERENCE on the targets in MEND_CONES and MEND_ENABLES, and written to MEND_OUT.
source [file join [file dirname [info script]] dump.tcl]
source [file join [file dirname [info script]] apply.tcl]

foreach lef $::env(MEND_LEFS) {
  read_lef $lef
}
read_verilog $::env(MEND_BASE)
link_design $::env(MEND_TOP)

set work [file rootname $::env(MEND_OUT)]
set targets {}
foreach register [expr {[info exists ::env(MEND_CONES)] ? $::env(MEND_CONES) : {}}] {
  lappend targets --cone $register
}
foreach pattern [expr {[info exists ::env(MEND_ENABLES)] ? $::env(MEND_ENABLES) : {}}] {
  lappend targets --enable $pattern
}
mend_dump $work.dump
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] mend.py] --dump $work.dump \
  --netlist $::env(MEND_REFERENCE) --tag $::env(MEND_TAG) {*}$targets --edits $work.edits.tcl --report $work.rpt]
file delete $work.dump
mend_apply $work.edits.tcl
write_verilog $::env(MEND_OUT)

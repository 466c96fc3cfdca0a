set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first, RVT ahead of LVT and SLVT, because the first file sets the units.
foreach library [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $library
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that equivalence and scan replacement can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# CLOCK GATING
# Registers whose load enable is an input handshake keep their multiplexer: a gate's enable is checked
# against the clock at the gate, ahead of the tree below it, and the bank leaves an input only 20% of the cycle.
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set gating_except {}
  if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)] && $::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
    set gating_except [list -except $::env(SYNTH_CLOCK_GATE_EXCEPT)]
  }
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) {*}$gating_except
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results
report_results -power > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt

# THRESHOLD SHARE
set counts {R 0 L 0 SL 0}
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
    dict incr counts $flavor
    incr total
  }
}
set channel [open $out/threshold.txt w]
dict for {flavor count} $counts {
  puts $channel [format "%-3s %7d %6.1f%%" $flavor $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $channel [format "%-3s %7d" all $total]
close $channel

# NETLIST
# The hints hold the stages and what clock gating did, and fit this run's netlist only.
write_netlist $out/$top.v
write_hints $out/hints

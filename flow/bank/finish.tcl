source $::env(FLOW_DIR)/common/bank_setup.tcl

bank_open 9_eco

# CRITICAL INTERNAL PATHS IN SLVT
# Register-to-register paths within 10 ps of the period on extracted wires at the slow corner give their
# logic cells the SLVT twin, which has the same footprint and pins, so no wire moves. The bank's timing
# view takes its minimum period from these paths, and run 22's tag address path (0.6 ps short) set it
# above the clock period at the top. Registers, clock cells and hold cells keep their flavor.
bank_follow_tree extracted
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 10]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [string match hold* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts "internal paths within 10 ps, round $round: [llength $paths] paths (worst $worst), $swapped cells to SLVT"
  if {!$swapped} break
  bank_time_wires extracted
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FILL
# Every gap in the rows gets a filler, taps stay where the floorplan put them.
filler_placement $::env(BANK_FILL_CELLS)
global_connect
check_placement

# FINAL DATABASE
bank_count_cells 10_finish
bank_report_cells 10_finish
bank_save 10_finish
# The base layout's final files, from which its views for the top's base netlist and layout are written;
# the mend (flow/bank/mend.tcl) writes the bank's own.
set final $::env(BANK_BUILD)/base/final
file mkdir $final
write_def $final/llc_bank.def
write_verilog -remove_cells $::env(BANK_FILL_CELLS) $final/llc_bank.v
write_abstract_lef -bloat_occupied_layers $final/llc_bank.lef

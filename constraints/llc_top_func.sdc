set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds shifting off, so clock gates follow their enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# GRADE
set level llc_top
source [file join [file dirname [info script]] grade.tcl]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# REQUESTER PORTS
set_input_delay {*}$core_outside -max 530 [get_ports -filter "direction == input" port*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" port*]
set_output_delay {*}$core_outside -max 530 [get_ports -filter "direction == output" port*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" port*]

# AXI4 MASTER PORTS
set_input_delay {*}$core_outside -max 470 [get_ports -filter "direction == input" axi*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" axi*]
set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" axi*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" axi*]

# APB3 SLAVE
set_input_delay {*}$apb_outside -max 5000 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb_outside -max 5000 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb_outside -min 0 [get_ports -filter "direction == output" apb_p*]

# SCAN PORTS
# The chains carry nothing in functional mode, so their ports give only 10% of the core cycle to the outside
# and leave the rest for the run to the banks. Chain 19 holds the APB domain's flops, the others the core domain's.
for {set chain 0} {$chain < 20} {incr chain} {
  set outside $core_outside
  if {$chain == 19} {
    set outside $apb_outside
  }
  set_input_delay {*}$outside -max 118 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 118 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Each reset asserts asynchronously and is released through the synchronizer of its domain, so its port is bounded
# to one period of that domain and has no hold or removal check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 10000
set_false_path -hold -from [get_ports apb_rst_n]

# The east AXI4 ports' gates take no raw reset since commit 8b38e51, so rst_n reaches no output port beyond
# the west ports' gates, and the two-period bound that those ports had is gone (it matched no path in top run
# TP9's sign-off).

# CLOCK CROSSINGS
# The core and APB clocks are asynchronous. The configuration table and the status flags cross through
# synchronizers while the four-phase handshake holds the data still, so every path between the two clocks is
# bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] 1176
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 1176
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

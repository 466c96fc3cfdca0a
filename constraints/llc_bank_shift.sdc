set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift makes every flop take its scan input and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# GRADE
set level llc_bank
source [file join [file dirname [info script]] grade.tcl]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BOUNDARY BUDGETS
# The top owns 80% of every crossing and the bank 20%, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.8 * 10000}]

# The top's registers launch these inputs in shift as in function, so they change no earlier than 59 ps
# after the mean arrival, as in the functional constraints.
set top_hold [expr {0.05 * 1176}]

# REQUEST INTERFACE
set_input_delay {*}$outside -max $top_share [get_ports -filter "direction == input" req_*]
set_input_delay {*}$outside -min $top_hold [get_ports -filter "direction == input" req_*]
set_output_delay {*}$outside -max $top_share [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# RESPONSE INTERFACE
set_output_delay {*}$outside -max $top_share [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" rsp_*]

# The grant inputs are the one exception to the pin-register rule: they select the input of the response
# register directly. They are two wires a bank, routed on the upper layers, so the top gives them 60% of
# the cycle and the bank keeps 40% for the select tree.
set grant_share [expr {0.6 * 10000}]
set_input_delay {*}$outside -max $grant_share [get_ports rsp_grant_*]
set_input_delay {*}$outside -min $top_hold [get_ports rsp_grant_*]

# AXI4 MASTER
set_input_delay {*}$outside -max $top_share [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$outside -min $top_hold [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$outside -max $top_share [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" axi_*]

# RESET, INDEX AND STATUS
set_input_delay {*}$outside -max $top_share [get_ports {rst_n bank_index*}]
set_input_delay {*}$outside -min $top_hold [get_ports {rst_n bank_index*}]
set_output_delay {*}$outside -max $top_share [get_ports wb_error]
set_output_delay {*}$outside -min 0 [get_ports wb_error]

# SCAN
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min $top_hold [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

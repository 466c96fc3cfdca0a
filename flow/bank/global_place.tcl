source $::env(FLOW_DIR)/common/bank_setup.tcl
source $::env(FLOW_DIR)/common/bank_pins.tcl
source $::env(FLOW_DIR)/scan/stitch_chains.tcl

bank_open 3_scan_swap
bank_pin_register_regions $::env(BANK_PIN_BAND) $::env(BANK_PIN_CONES) $::env(BANK_PIN_CAPTURES)

# FIRST PLACEMENT
# By wire length alone, to find where the flops and the logic behind each pin stand.
global_placement -density $::env(BANK_PLACE_DENSITY)

# SCAN CHAINS AND PINS
scan_stitch_chains scan_en $::env(BANK_SCAN_CHAINS) 5.4
bank_place_pins

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(BANK_PLACE_DENSITY)

estimate_parasitics -placement
bank_report_timing 4_global_place
bank_save 4_global_place

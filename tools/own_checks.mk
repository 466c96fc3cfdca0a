# OWN SIGN-OFF SIMULATIONS
# The scan shift runs the final netlists on the kit's cell models with their timing left out, and the X check
# runs the top's RTL, both in four states from an unknown start.
SCAN_SHIFT_SIMULATE := $(SIM) -nospecify --top scan_shift_tb -f
XCHECK_SIMULATE     := $(SIM) --top xcheck_tb -f
OWN_SIMULATION_TIMEOUT ?= 900

.PHONY: own-scan-shift own-xcheck

own-scan-shift:
	@status=0; \
	PLATFORM_DIR=$(CHECKS_KIT) python3 $(CHECKS_SCRIPTS)/scan_shift.py --level llc_bank --netlist $(CHECKS_BANK_NETLIST) \
	  --models $(CHECKS_SRAM_MODELS) --bench tb/scan_shift_tb.sv --work $(CHECKS_DIR)/scan_shift/llc_bank \
	  --simulate '$(SCAN_SHIFT_SIMULATE)' --timeout $(OWN_SIMULATION_TIMEOUT) || status=1; \
	PLATFORM_DIR=$(CHECKS_KIT) python3 $(CHECKS_SCRIPTS)/scan_shift.py --level llc_top --netlist $(CHECKS_TOP_NETLIST) \
	  --bank-netlist $(CHECKS_BANK_NETLIST) --models $(CHECKS_SRAM_MODELS) --bench tb/scan_shift_tb.sv \
	  --work $(CHECKS_DIR)/scan_shift/llc_top --simulate '$(SCAN_SHIFT_SIMULATE)' \
	  --timeout $(OWN_SIMULATION_TIMEOUT) || status=1; \
	exit $$status

own-xcheck:
	@PLATFORM_DIR=$(CHECKS_KIT) python3 $(CHECKS_SCRIPTS)/xcheck.py --design designs/llc_top.json \
	  --models $(CHECKS_SRAM_MODELS) --bench tb/xcheck_tb.sv --work $(CHECKS_DIR)/xcheck \
	  --simulate '$(XCHECK_SIMULATE)' --timeout $(OWN_SIMULATION_TIMEOUT)

BANK_BUILD   ?= build/llc_bank
BANK_NETLIST ?= $(BANK_BUILD)/synth/llc_bank.v
BANK_SDC     ?= constraints/llc_bank_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad

export BANK_BUILD BANK_NETLIST BANK_SDC PLATFORM_DIR
export FLOW_DIR = $(CURDIR)/flow

# LIBRARIES
export BANK_MACROS        = fakeram_256x128 fakeram7_64x256 fakeram7_64x28
export BANK_DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN*
export BANK_CORNER        = ss

# FLOORPLAN
# A lane channel keeps 14 um of tapped rows between the macro halos, room for the hold
# buffers of the macro inputs, and about 780 vertical M3 and M5 tracks for the lane's pins.
export BANK_UTILIZATION   = 0.52
export BANK_ASPECT        = 1.5
export BANK_CORE_MARGIN   = 1.08
export BANK_LANE_CHANNEL  = 16.2
export BANK_MACRO_HALO    = 1.08
export BANK_TAG_BOTTOM    = 14.04
export BANK_TAP_DISTANCE  = 25
export BANK_PIN_BAND      = 8.1
export BANK_PIN_CONES     = rsp_grant_*

# POWER GRID
export BANK_STRAP_PITCH   = 5.4

# ROUTING LAYERS
export BANK_SIGNAL_LAYERS = M2-M6

# SCAN
export BANK_SCAN_CHAINS   = 8
export BANK_SCAN_EXCLUDE  = *reset_sync*

# PLACEMENT
export BANK_PLACE_DENSITY = 0.70

# CLOCK TREE
export BANK_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export BANK_CLOCK_CLUSTER = 64

BANK_COMMON = $(wildcard flow/common/bank_*.tcl)

$(BANK_BUILD)/1_floorplan.odb: flow/bank/floorplan.tcl $(BANK_COMMON) $(BANK_NETLIST) $(BANK_SDC)
	mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	$(PNR) $< > $(BANK_BUILD)/logs/1_floorplan.log 2>&1

$(BANK_BUILD)/2_power_grid.odb: flow/bank/power_grid.tcl $(BANK_COMMON) $(BANK_BUILD)/1_floorplan.odb
	$(PNR) $< > $(BANK_BUILD)/logs/2_power_grid.log 2>&1

$(BANK_BUILD)/3_scan_swap.odb: flow/bank/scan_swap.tcl $(BANK_COMMON) flow/scan/swap_flops.tcl $(BANK_BUILD)/2_power_grid.odb
	$(PNR) $< > $(BANK_BUILD)/logs/3_scan_swap.log 2>&1

$(BANK_BUILD)/4_global_place.odb: flow/bank/global_place.tcl $(BANK_COMMON) flow/scan/stitch_chains.tcl $(BANK_BUILD)/3_scan_swap.odb
	$(PNR) $< > $(BANK_BUILD)/logs/4_global_place.log 2>&1

$(BANK_BUILD)/5_detail_place.odb: flow/bank/detail_place.tcl $(BANK_COMMON) $(BANK_BUILD)/4_global_place.odb
	$(PNR) $< > $(BANK_BUILD)/logs/5_detail_place.log 2>&1

$(BANK_BUILD)/6_clock_trial.odb: flow/bank/clock_trial.tcl $(BANK_COMMON) $(BANK_BUILD)/5_detail_place.odb
	$(PNR) $< > $(BANK_BUILD)/logs/6_clock_trial.log 2>&1

# REPORTS AND CHECKS
$(BANK_BUILD)/reports/6_clock_trial.clock.ff.rpt: flow/bank/clock_report.tcl $(BANK_COMMON) $(BANK_BUILD)/6_clock_trial.odb
	BANK_CORNER=ff $(PNR) $< > $(BANK_BUILD)/logs/6_clock_report_ff.log 2>&1

bank-check: $(BANK_BUILD)/5_detail_place.odb
	python3 scripts/check_floorplan.py flow/bank.mk $(BANK_BUILD)/1_floorplan.def $(BANK_BUILD)/5_detail_place.def \
	  $(PLATFORM_DIR)/lef

BANK_IMAGE ?= doc/images/bank_placed.png
$(BANK_IMAGE): flow/bank/image.tcl $(BANK_BUILD)/5_detail_place.odb
	mkdir -p $(@D)
	BANK_IMAGE_DEF=$(abspath $(BANK_BUILD)/5_detail_place.def) BANK_IMAGE=$(abspath $@) BANK_IMAGE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init $< > $(BANK_BUILD)/logs/image.log 2>&1

bank-place: $(BANK_BUILD)/5_detail_place.odb
bank-clock: $(BANK_BUILD)/6_clock_trial.odb $(BANK_BUILD)/reports/6_clock_trial.clock.ff.rpt
bank-image: $(BANK_IMAGE)

.PHONY: bank-check bank-place bank-clock bank-image

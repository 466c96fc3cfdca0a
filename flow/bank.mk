BANK_BUILD   ?= build/llc_bank
BANK_NETLIST ?= $(BANK_BUILD)/synth/llc_bank.v
BANK_SDC     ?= constraints/llc_bank_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3

export BANK_BUILD BANK_NETLIST BANK_SDC PLATFORM_DIR
export FLOW_DIR = $(CURDIR)/flow

# LIBRARIES
export BANK_MACROS        = fakeram_256x128 fakeram7_64x256 fakeram7_64x28
export BANK_DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN*
export BANK_CORNER        = ss
BANK_REPAIR_CORNERS       = ss ff
BANK_VIEW_CORNERS         = ss tt ff

# FLOORPLAN
# A lane channel keeps 14 um of tapped rows between the macro halos, room for the hold
# buffers of the macro inputs, and about 780 vertical M3 and M5 tracks for the lane's pins.
export BANK_UTILIZATION   = 0.52
export BANK_ASPECT        = 1.5
export BANK_CORE_MARGIN   = 1.08
export BANK_LANE_CHANNEL  = 16.2
export BANK_MACRO_HALO    = 1.08
export BANK_MACRO_GAP     = 0.216
export BANK_TAP_DISTANCE  = 25
export BANK_PIN_BAND      = 8.1
export BANK_PIN_CONES     = rsp_grant_*
export BANK_PIN_CAPTURES  = 8

# POWER GRID
export BANK_STRAP_PITCH   = 5.4

# ROUTING LAYERS
# M1 carries only the wires into cell pins.
export BANK_SIGNAL_LAYERS = M2-M6

# SCAN
export BANK_SCAN_CHAINS   = 8
export BANK_SCAN_EXCLUDE  = *reset_sync*

# PLACEMENT
export BANK_PLACE_DENSITY = 0.70

# REPAIR
# Setup from the ports in BANK_REPAIR_SKIP is left to the RTL where an input reaches logic
# that no layout can make fast enough. None is needed since every input is registered at
# its pin.
export BANK_REPAIR_SKIP   =

# Margins in ps. Hold at the fast corner loses 15 to 20 ps from global routes to extraction,
# but a larger margin filled the input paths with delay cells that cost them 150 ps of setup
# at the slow corner.
export BANK_SETUP_MARGIN  = 10
export BANK_HOLD_MARGIN   = 5

# Routed wires gave slews up to twice the estimate on long nets, so slew and load are
# repaired with this share of their limits in hand, in percent, and no net runs longer than
# the longest wire, in um. A 356 um scan-enable net that met its slew on estimates was
# routed low and reached 1.3 ns.
export BANK_SLEW_MARGIN   = 35
export BANK_MAX_WIRE      = 60
export BANK_PORT_BUFFER   = BUFx2_ASAP7_75t_SL

# CLOCK TREE
# The trunk is built by the flow (own) or by the tree builder (builder). In the flow's tree
# every gate is an SLVT cell that drives its registers directly, copied where they load it
# beyond the leaf load or spread beyond the leaf span, and ungated registers get a buffer
# for each such group, at the depth of the gates. Trunk levels above them group their
# loads within the trunk load, over spans that double a level. Loads count pins and an
# estimate of the wire, in fF per um of half perimeter. At 0.35 fF/um, nearer what routed
# nets carry, the tree grew a level and its routed insertion rose from 311 to 372 ps.
# The gates and buffers of the registers that capture input ports join the trunk a level
# early, about 40 ps ahead of the others.
export BANK_CLOCK_TRUNK   = own
export BANK_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export BANK_CLOCK_ROOT    = BUFx24_ASAP7_75t_SL
export BANK_CLOCK_GATE    = ICGx8DC_ASAP7_75t_SL
export BANK_CLOCK_UNGATED_BUFFER = BUFx16f_ASAP7_75t_SL
export BANK_CLOCK_MACRO_DRIVER = BUFx12f_ASAP7_75t_SL
export BANK_CLOCK_LEAF_LOAD = 32
export BANK_CLOCK_LEAF_SPAN = 35
export BANK_CLOCK_TRUNK_LOAD = 55
export BANK_CLOCK_TRUNK_SPAN = 40
export BANK_CLOCK_TRUNK_GROWTH = 2
# Legs from the root at the clock pin longer than this (um) get a repeater at their middle.
export BANK_CLOCK_ROOT_LEG = 60
export BANK_CLOCK_WIRE_CAPACITANCE = 0.2
export BANK_CLOCK_ADVANCE_INPUTS = 1
export BANK_CLOCK_CLUSTER = 48
export BANK_CLOCK_DIAMETER = 60
export BANK_CLOCK_DISTANCE = 150
export BANK_CLOCK_MAX_SKEW = 40
export BANK_CLOCK_TRUNK_RULE = 2

# ROUTING
export BANK_ROUTE_ADJUSTMENT  = 0.1
export BANK_ROUTE_UPPER_ADJUSTMENT = 0.02
export BANK_ROUTE_ITERATIONS  = 100
# Detailed routing starts from no worse setup slack than this, in ps. The input paths of the
# pin registers miss by 30 to 45 ps on global routes, because the tree's spread between
# early and late arrivals takes that much of their 20% of the cycle.
export BANK_ROUTE_SLACK_LIMIT = 50
export BANK_ROUTE_THREADS     = 8

# ECO
# The routed database is mended on extracted wires: slew and load, then setup, then hold.
# Margins in ps and percent cover the difference from sign-off's own extraction.
export BANK_ECO_SLEW_MARGIN = 10
export BANK_ECO_SETUP_MARGIN = 5
export BANK_ECO_HOLD_MARGIN = 10
# Buffers that the ECO's slew and setup repairs leave out.
export BANK_ECO_SMALL_BUFFERS = BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*
# Repair rounds after round 0, at most: bank run 28 kept both of its two, and its second still
# found 136 slew misses on the routes of the first. Each round is a whole detailed route of the
# bank and up to three more sessions for the router's last markers: 64 minutes for bank run 29's
# first repair round beside the top's sign-off run, so two fit a session.
export BANK_ECO_ROUNDS = 2
# Slack in ps that a repair round may give up for fewer slew misses; the flow's extraction and
# sign-off's differed by 1.2 ps on bank run 28's worst path.
export BANK_ECO_SLEW_TRADE = 1
# Clock drivers keep clear of the rail stubs between a row end and its first strap on this layer.
export BANK_ECO_RAIL_LAYER = M5

# FILL
export BANK_FILL_CELLS    = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

BANK_COMMON = flow/common/bank_setup.tcl flow/common/bank_pins.tcl tools/layout_hooks.tcl
BANK_FINAL  = $(BANK_BUILD)/final
BANK_VIEWS  = $(BANK_BUILD)/views
BANK_BASE_FINAL = $(BANK_BUILD)/base/final
BANK_BASE_VIEWS = $(BANK_BUILD)/base/views
BANK_BASE_LEF = $(BANK_BASE_VIEWS)/llc_bank.lef
BANK_BASE_LIB_SLOW = $(BANK_BASE_VIEWS)/llc_bank_ss.lib
BANK_BASE_LIB_FAST = $(BANK_BASE_VIEWS)/llc_bank_ff.lib

# CONTENT STAMPS
# Each stage depends on a stamp (the Makefile's %.sum rule) of its scripts, its input database
# and files, and the values of the BANK_* variables that its scripts read, so that a stage is
# redone when one of those changes and never for a date alone. The thread count is no setting.
bank_variables = $(sort $(filter-out BANK_BUILD,$(shell grep -oh 'BANK_[A-Z_]*' $(1))))
bank_settings = $(foreach name,$(call bank_variables,$(1)),$(name)=$($(name))) $(firstword $(PNR)) \
  corners=$(BANK_REPAIR_CORNERS) platform=$(PLATFORM_DIR)

# Stamp NAME of a stage with scripts SCRIPTS and inputs INPUTS.
define bank_stamp
$$(BANK_BUILD)/$(1).sum: $(3)
$$(BANK_BUILD)/$(1).sum: private STAMP_FILES = $(2) $(3)
$$(BANK_BUILD)/$(1).sum: private export STAMP_SETTINGS = $$(call bank_settings,$(2))
endef

BANK_INPUTS = $(BANK_SDC) $(GRADE)

# PLACEMENT STAGES
# The layout is made from the base netlist (the Makefile's BASE NETLISTS) and mended after its last stage.
$(eval $(call bank_stamp,1_floorplan,flow/bank/floorplan.tcl $(BANK_COMMON),$(BANK_BASE_NETLIST) $(BANK_INPUTS)))
$(BANK_BUILD)/1_floorplan.odb: $(BANK_BUILD)/1_floorplan.sum
	mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	BANK_NETLIST=$(BANK_BASE_NETLIST) $(PNR) flow/bank/floorplan.tcl > $(BANK_BUILD)/logs/1_floorplan.log 2>&1

$(eval $(call bank_stamp,2_power_grid,flow/bank/power_grid.tcl $(BANK_COMMON),$(BANK_BUILD)/1_floorplan.odb $(BANK_INPUTS)))
$(BANK_BUILD)/2_power_grid.odb: $(BANK_BUILD)/2_power_grid.sum
	$(PNR) flow/bank/power_grid.tcl > $(BANK_BUILD)/logs/2_power_grid.log 2>&1

$(eval $(call bank_stamp,3_scan_swap,flow/bank/scan_swap.tcl $(BANK_COMMON) flow/scan/swap_flops.tcl,$(BANK_BUILD)/2_power_grid.odb \
  $(BANK_INPUTS)))
$(BANK_BUILD)/3_scan_swap.odb: $(BANK_BUILD)/3_scan_swap.sum
	$(PNR) flow/bank/scan_swap.tcl > $(BANK_BUILD)/logs/3_scan_swap.log 2>&1

$(eval $(call bank_stamp,4_global_place,flow/bank/global_place.tcl $(BANK_COMMON) flow/scan/stitch_chains.tcl,\
  $(BANK_BUILD)/3_scan_swap.odb $(BANK_INPUTS)))
$(BANK_BUILD)/4_global_place.odb: $(BANK_BUILD)/4_global_place.sum
	$(PNR) flow/bank/global_place.tcl > $(BANK_BUILD)/logs/4_global_place.log 2>&1

$(eval $(call bank_stamp,5_detail_place,flow/bank/detail_place.tcl $(BANK_COMMON),$(BANK_BUILD)/4_global_place.odb $(BANK_INPUTS)))
$(BANK_BUILD)/5_detail_place.odb $(BANK_BUILD)/5_detail_place.def $(BANK_BUILD)/5_detail_place.v &: $(BANK_BUILD)/5_detail_place.sum
	$(PNR) flow/bank/detail_place.tcl > $(BANK_BUILD)/logs/5_detail_place.log 2>&1

# CLOCK TREE AND ROUTING STAGES
$(eval $(call bank_stamp,6_clock_tree,flow/bank/clock_tree.tcl $(BANK_COMMON) flow/common/bank_clock.tcl,\
  $(BANK_BUILD)/5_detail_place.odb $(BANK_INPUTS)))
$(BANK_BUILD)/6_clock_tree.odb: $(BANK_BUILD)/6_clock_tree.sum
	$(PNR) flow/bank/clock_tree.tcl > $(BANK_BUILD)/logs/6_clock_tree.log 2>&1

$(eval $(call bank_stamp,7_timing_repair,flow/bank/timing_repair.tcl $(BANK_COMMON),$(BANK_BUILD)/6_clock_tree.odb $(BANK_INPUTS)))
$(BANK_BUILD)/7_timing_repair.odb: $(BANK_BUILD)/7_timing_repair.sum
	BANK_CORNERS='$(BANK_REPAIR_CORNERS)' $(PNR) flow/bank/timing_repair.tcl > $(BANK_BUILD)/logs/7_timing_repair.log 2>&1

$(eval $(call bank_stamp,8_global_route,flow/bank/global_route.tcl $(BANK_COMMON) flow/common/bank_clock.tcl,\
  $(BANK_BUILD)/7_timing_repair.odb $(BANK_INPUTS)))
$(BANK_BUILD)/8_global_route.odb: $(BANK_BUILD)/8_global_route.sum
	BANK_CORNERS='$(BANK_REPAIR_CORNERS)' $(PNR) flow/bank/global_route.tcl > $(BANK_BUILD)/logs/8_global_route.log 2>&1

$(eval $(call bank_stamp,9_detail_route,flow/bank/detail_route.tcl $(BANK_COMMON),$(BANK_BUILD)/8_global_route.odb $(BANK_INPUTS)))
$(BANK_BUILD)/9_detail_route.odb: $(BANK_BUILD)/9_detail_route.sum
	BANK_CORNERS='$(BANK_REPAIR_CORNERS)' $(PNR) flow/bank/detail_route.tcl > $(BANK_BUILD)/logs/9_detail_route.log 2>&1

# POST-ROUTE ECO
$(eval $(call bank_stamp,9_eco,flow/bank/eco.tcl $(BANK_COMMON) flow/common/bank_clock.tcl,$(BANK_BUILD)/9_detail_route.odb $(BANK_INPUTS)))
# Round 0 moves clock drivers and is kept; a repair round is kept only where it gained (see
# flow/bank/eco.tcl), and the rounds stop at the first that did not; the round "ports" then buffers
# bare input ports.
$(BANK_BUILD)/9_eco.odb: $(BANK_BUILD)/9_eco.sum
	rm -f $(BANK_BUILD)/9_eco_round*.odb
	best=9_detail_route; \
	for round in $$(seq 0 $(BANK_ECO_ROUNDS)); do \
	  BANK_CORNERS='$(BANK_REPAIR_CORNERS)' BANK_ECO_FROM=$$best BANK_ECO_ROUND=$$round \
	    $(PNR) flow/bank/eco.tcl > $(BANK_BUILD)/logs/9_eco_round$$round.log 2>&1 || exit 1; \
	  test -f $(BANK_BUILD)/9_eco_round$$round.odb || break; \
	  best=9_eco_round$$round; \
	done; \
	BANK_CORNERS='$(BANK_REPAIR_CORNERS)' BANK_ECO_FROM=$$best BANK_ECO_ROUND=ports \
	  $(PNR) flow/bank/eco.tcl > $(BANK_BUILD)/logs/9_eco_roundports.log 2>&1 || exit 1; \
	if test -f $(BANK_BUILD)/9_eco_roundports.odb; then best=9_eco_roundports; fi; \
	echo "ECO: $$best kept" > $(BANK_BUILD)/reports/9_eco.kept.rpt; \
	BANK_CORNERS='$(BANK_REPAIR_CORNERS)' BANK_ECO_FROM=$$best BANK_ECO_ROUND=final \
	  $(PNR) flow/bank/eco.tcl > $(BANK_BUILD)/logs/9_eco.log 2>&1

$(eval $(call bank_stamp,10_finish,flow/bank/finish.tcl $(BANK_COMMON),$(BANK_BUILD)/9_eco.odb $(BANK_INPUTS)))
$(BANK_BUILD)/10_finish.odb $(BANK_BASE_FINAL)/llc_bank.def $(BANK_BASE_FINAL)/llc_bank.v $(BANK_BASE_FINAL)/llc_bank.lef &: \
  $(BANK_BUILD)/10_finish.sum
	$(PNR) flow/bank/finish.tcl > $(BANK_BUILD)/logs/10_finish.log 2>&1

# MEND
# The RTL's changes since the base netlist, copied from the synthesized netlist into the routed database
# (flow/mend/mend.py): the registers in BANK_MEND_CONES have a new D function.
export BANK_MEND_CONES = u_writeback.wb_error$$_DFF_P_
# The layers of the nets that the mend routes: M2-M3, two under the clock trunk's M5-M6, where a wire that
# crosses the trunk adds next to no load to it.
export BANK_MEND_LAYERS = M2-M3
BANK_MEND_SCRIPTS = flow/bank/mend.tcl flow/mend/mend.py flow/mend/dump.tcl flow/mend/apply.tcl flow/mend/route.tcl
$(eval $(call bank_stamp,11_mend,$(BANK_MEND_SCRIPTS) $(BANK_COMMON),$(BANK_BUILD)/10_finish.odb $(BANK_NETLIST) $(BANK_INPUTS)))
$(BANK_BUILD)/11_mend.odb $(BANK_FINAL)/llc_bank.def $(BANK_FINAL)/llc_bank.v $(BANK_FINAL)/llc_bank.lef &: \
  $(BANK_BUILD)/11_mend.sum
	BANK_CORNERS='$(BANK_REPAIR_CORNERS)' BANK_MEND_NETLIST=$(BANK_NETLIST) PYTHON_EXE=$(PYTHON_EXE) $(PNR) flow/bank/mend.tcl > $(BANK_BUILD)/logs/11_mend.log 2>&1 \
	  || { tail -20 $(BANK_BUILD)/logs/11_mend.log; exit 1; }

# GDS
# The kit ships no layout of the fakeram macros, which stay black boxes.
BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
BANK_CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The base netlist with the same mend: the netlist that the layout implements, which sign-off takes as the
# synthesized one.
BANK_MENDED_NETLIST = $(BANK_BUILD)/synth_mended/llc_bank.v
$(eval $(call bank_stamp,synth_mended,flow/mend/netlist.tcl flow/mend/mend.py flow/mend/dump.tcl flow/mend/apply.tcl,\
  $(BANK_BASE_NETLIST) $(BANK_NETLIST) $(BANK_LEFS)))
$(BANK_BUILD)/synth_mended.sum: private export STAMP_SETTINGS = synth_mended BANK_MEND_CONES=$(BANK_MEND_CONES)
$(BANK_MENDED_NETLIST): $(BANK_BUILD)/synth_mended.sum
	mkdir -p $(@D)
	MEND_TOP=llc_bank MEND_TAG=bank MEND_BASE=$(BANK_BASE_NETLIST) MEND_REFERENCE=$(BANK_NETLIST) MEND_OUT=$@ \
	  MEND_CONES='$(BANK_MEND_CONES)' MEND_LEFS='$(BANK_LEFS)' PYTHON_EXE=$(PYTHON_EXE) \
	  $(PNR) flow/mend/netlist.tcl > $(@D)/mend.log 2>&1 || { tail -20 $(@D)/mend.log; exit 1; }

$(eval $(call bank_stamp,stream,flow/bank/stream.py,$(BANK_FINAL)/llc_bank.def $(BANK_LEFS) $(BANK_CELL_GDS)))
$(BANK_FINAL)/llc_bank.gds: $(BANK_BUILD)/stream.sum
	$(PYTHON_EXE) flow/bank/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(BANK_FINAL)/llc_bank.def --top llc_bank \
	  --lef $(BANK_LEFS) --gds $(BANK_CELL_GDS) --black-boxes 'fakeram.*' --out $@ > $(BANK_BUILD)/logs/stream.log 2>&1 \
	  || { tail -20 $(BANK_BUILD)/logs/stream.log; exit 1; }

# VIEWS FOR THE TOP
# Each corner's timing model and parasitics come from a session that holds that corner alone,
# read from constraints without the driving cells.
# The copy keeps the grade set-up beside it, which the constraints source from their own folder.
BANK_VIEW_SDC = $(BANK_BUILD)/constraints/llc_bank_views.sdc

$(BANK_VIEW_SDC): $(BANK_SDC) constraints/grade.tcl
	mkdir -p $(@D)
	cp constraints/grade.tcl $(@D)/grade.tcl
	grep -v '^ *set_driving_cell' $< > $@

$(BANK_VIEWS)/llc_bank.lef $(BANK_VIEWS)/llc_bank.v: $(BANK_VIEWS)/%: $(BANK_FINAL)/%
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(BANK_VIEW_CORNERS),$(eval $(call bank_stamp,views_$(corner),flow/bank/views.tcl $(BANK_COMMON),\
  $(BANK_BUILD)/11_mend.odb $(BANK_VIEW_SDC) $(GRADE))))
$(BANK_VIEWS)/llc_bank_%.lib $(BANK_VIEWS)/llc_bank_%.spef: $(BANK_BUILD)/views_%.sum
	mkdir -p $(BANK_VIEWS)
	BANK_CORNER=$* BANK_SDC=$(BANK_VIEW_SDC) $(PNR) flow/bank/views.tcl > $(BANK_BUILD)/logs/views_$*.log 2>&1

# The base layout's views, for the top's base netlist and layout.
$(BANK_BASE_VIEWS)/llc_bank.lef: $(BANK_BASE_FINAL)/llc_bank.lef
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,ss ff,$(eval $(call bank_stamp,base_views_$(corner),flow/bank/views.tcl $(BANK_COMMON),\
  $(BANK_BUILD)/10_finish.odb $(BANK_VIEW_SDC) $(GRADE))))
$(BANK_BASE_VIEWS)/llc_bank_%.lib $(BANK_BASE_VIEWS)/llc_bank_%.spef: $(BANK_BUILD)/base_views_%.sum
	mkdir -p $(BANK_BASE_VIEWS)
	BANK_CORNER=$* BANK_SDC=$(BANK_VIEW_SDC) BANK_VIEW_STAGE=10_finish BANK_VIEW_DIR=$(BANK_BASE_VIEWS) \
	  $(PNR) flow/bank/views.tcl > $(BANK_BUILD)/logs/base_views_$*.log 2>&1

BANK_BASE_VIEW_FILES = $(BANK_BASE_LEF) $(BANK_BASE_LIB_SLOW) $(BANK_BASE_LIB_FAST)

# DELIVERED CONSTRAINTS
# The functional constraints with their boundary delays as numbers from each corner's final layout
# (flow/common/deliver_sdc.tcl), and the grade set-up beside them. llc_bank.sdc is the slow corner's.
$(foreach corner,$(BANK_VIEW_CORNERS),$(eval $(call bank_stamp,views_sdc_$(corner),flow/bank/views_sdc.tcl \
  flow/common/deliver_sdc.tcl $(BANK_COMMON),$(BANK_BUILD)/11_mend.odb $(BANK_VIEWS)/llc_bank_$(corner).spef $(BANK_INPUTS))))
$(BANK_VIEWS)/llc_bank_%.sdc: $(BANK_BUILD)/views_sdc_%.sum
	BANK_CORNER=$* $(PNR) flow/bank/views_sdc.tcl > $(BANK_BUILD)/logs/views_sdc_$*.log 2>&1

$(BANK_VIEWS)/llc_bank.sdc: $(BANK_VIEWS)/llc_bank_ss.sdc
	cp $< $@

BANK_VIEW_FILES = $(BANK_VIEWS)/llc_bank.lef $(BANK_VIEWS)/llc_bank.v $(BANK_VIEWS)/llc_bank.sdc \
  $(foreach corner,$(BANK_VIEW_CORNERS),$(foreach kind,lib spef sdc,$(BANK_VIEWS)/llc_bank_$(corner).$(kind)))

# REPORTS AND CHECKS
# Timing, insertion and skew of a stage at one corner, in a session of its own.
BANK_REPORTED = 6_clock_tree 7_timing_repair 9_detail_route 9_eco 10_finish 11_mend
bank_report = $(foreach stage,$(1),$(foreach corner,$(BANK_REPAIR_CORNERS),$(BANK_BUILD)/reports/$(stage).$(corner).rpt))

$(BANK_BUILD)/reports/%.ss.rpt: flow/bank/report.tcl flow/common/bank_clock.tcl $(BANK_BUILD)/%.odb
	BANK_REPORT_STAGE=$* BANK_CORNER=ss $(PNR) $< > $(BANK_BUILD)/logs/$*.ss.log 2>&1

$(BANK_BUILD)/reports/%.ff.rpt: flow/bank/report.tcl flow/common/bank_clock.tcl $(BANK_BUILD)/%.odb
	BANK_REPORT_STAGE=$* BANK_CORNER=ff $(PNR) $< > $(BANK_BUILD)/logs/$*.ff.log 2>&1

bank-check: $(BANK_BUILD)/5_detail_place.def
	python3 scripts/check_floorplan.py flow/bank.mk $(BANK_BUILD)/1_floorplan.def $(BANK_BUILD)/5_detail_place.def \
	  $(PLATFORM_DIR)/lef

# PICTURES
BANK_IMAGE ?= doc/images/bank_placed.png
BANK_ROUTED_IMAGE ?= doc/images/bank_routed.png

$(BANK_IMAGE): flow/bank/image.tcl $(BANK_BUILD)/5_detail_place.def
	mkdir -p $(@D)
	BANK_IMAGE_DEF=$(abspath $(BANK_BUILD)/5_detail_place.def) BANK_IMAGE=$(abspath $@) BANK_IMAGE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen timeout 1200 $(OPENROAD) -gui -no_init $< > $(BANK_BUILD)/logs/image.log 2>&1

$(BANK_ROUTED_IMAGE): flow/bank/image.tcl $(BANK_FINAL)/llc_bank.def
	mkdir -p $(@D)
	BANK_IMAGE_DEF=$(abspath $(BANK_FINAL)/llc_bank.def) BANK_IMAGE=$(abspath $@) BANK_IMAGE_RESOLUTION=0.6 \
	  BANK_IMAGE_ROUTES=1 QT_QPA_PLATFORM=offscreen timeout 1200 $(OPENROAD) -gui -no_init $< > $(BANK_BUILD)/logs/image_routed.log 2>&1

# TARGETS
bank-place: $(BANK_BUILD)/5_detail_place.odb
bank-clock: $(BANK_BUILD)/6_clock_tree.odb $(call bank_report,6_clock_tree)
bank-repair: $(BANK_BUILD)/7_timing_repair.odb $(call bank_report,7_timing_repair)
bank-route: $(BANK_BUILD)/9_detail_route.odb $(call bank_report,9_detail_route)
bank-eco: $(BANK_BUILD)/9_eco.odb $(call bank_report,9_eco)
bank-base: $(BANK_BUILD)/10_finish.odb $(call bank_report,10_finish) $(BANK_BASE_VIEW_FILES)
bank-final: $(BANK_FINAL)/llc_bank.def $(BANK_FINAL)/llc_bank.gds $(call bank_report,11_mend)
bank-views: bank-base bank-final $(BANK_VIEW_FILES) $(BANK_MENDED_NETLIST)
bank-images: $(BANK_IMAGE) $(BANK_ROUTED_IMAGE)

.PHONY: bank-check bank-place bank-clock bank-repair bank-route bank-eco bank-base bank-final bank-views bank-images

# LEVEL INTERFACE
# CI takes the bank through placement and its floorplan check; sign-off takes it to its views.
CI_LAYOUT := bank-place bank-check
SIGNOFF_LAYOUT := bank-views
BANK_EARLY := $(BANK_BUILD)/5_detail_place.def
# Equivalence with the RTL: the mended netlist (equiv-bank), and the placed base netlist with the base RTL
# (equiv-bank-base). The final netlist's is sign-off's (equiv and rtl), and make equiv-bank-final's.
BANK_BASE_EQUIV_NETLIST := $(BANK_BUILD)/5_detail_place.v
BANK_EQUIV_NETLIST := $(BANK_MENDED_NETLIST)

equiv-bank-final:
	$(MAKE) --no-print-directory equiv-bank BANK_EQUIV_NETLIST=$(BANK_FINAL)/llc_bank.v
.PHONY: equiv-bank-final
